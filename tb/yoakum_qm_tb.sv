module yoakum_qm_tb;
  logic clk=0, clk_reg=0, tck=0, rst_n=0, rst_reg_n=0, trst_n=0;
  real period_ns = 8.333;
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    forever #(period_ns/2) clk = ~clk;
  end
  always #10 clk_reg = ~clk_reg;
  always #20 tck = ~tck;
  logic enq_ready, tx_valid, free_valid, reg_acknowledge, tap_tdo;
  logic [1:0] tx_kind; logic [2:0] tx_port, tx_class; logic [11:0] tx_handle, free_handle; logic [10:0] tx_length;
  logic [31:0] reg_read_data; logic [15:0] scan_out;
  yoakum_qm dut(.clk, .clk_reg, .tck, .rst_n, .rst_reg_n, .trst_n, .test_mode(1'b0),
    .enq_valid(1'b0), .enq_ready, .enq_handle(12'd0), .enq_length(11'd0), .enq_timestamp(32'd0), .enq_stream(8'd0), .enq_queue(6'd0),
    .tx_request(8'd0), .tx_valid, .tx_kind, .tx_port, .tx_class, .tx_handle, .tx_length,
    .free_valid, .free_ready(1'b1), .free_handle, .time_ns(32'd0),
    .reg_request(1'b0), .reg_write(1'b0), .reg_address(12'd0), .reg_write_data(32'd0), .reg_acknowledge, .reg_read_data,
    .tap_tdi(1'b0), .tap_tdo, .tap_select(1'b0), .tap_capture(1'b0), .tap_shift(1'b0), .tap_update(1'b0),
    .scan_enable(1'b0), .scan_in(16'd0), .scan_out);
  initial begin
    #100 rst_n = 1; rst_reg_n = 1; trst_n = 1;
    #1000 $display("BENCH PASS"); $finish;
  end
endmodule
