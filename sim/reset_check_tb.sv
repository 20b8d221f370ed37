// ----------------------------------------------------------------------------
// reset_check_tb.sv   Four-state check of the outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_check_tb;

  // --------------------------------------------------------------------------
  // Clocks and device
  // --------------------------------------------------------------------------

  logic        clk;
  logic        clk_reg;
  logic        tck;
  logic        rst_n;
  logic        rst_reg_n;
  logic        trst_n;

  logic        enq_ready;
  logic        tx_valid;
  logic [1:0]  tx_kind;
  logic [2:0]  tx_port;
  logic [2:0]  tx_class;
  logic [11:0] tx_handle;
  logic [10:0] tx_length;
  logic        free_valid;
  logic [11:0] free_handle;
  logic        reg_acknowledge;
  logic [31:0] reg_read_data;
  logic        tap_tdo;
  logic [15:0] scan_out;

  initial clk     = 1'b0;
  initial clk_reg = 1'b0;
  initial tck     = 1'b0;
  always #4.1665 clk     = ~clk;
  always #10.0   clk_reg = ~clk_reg;
  always #20.0   tck     = ~tck;

  yoakum_qm dut (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .tck             (tck),
    .rst_n           (rst_n),
    .rst_reg_n       (rst_reg_n),
    .trst_n          (trst_n),
    .test_mode       (1'b0),
    .enq_valid       (1'b0),
    .enq_ready       (enq_ready),
    .enq_handle      (12'd0),
    .enq_length      (11'd0),
    .enq_timestamp   (32'd0),
    .enq_stream      (8'd0),
    .enq_queue       (6'd0),
    .tx_request      (8'd0),
    .tx_valid        (tx_valid),
    .tx_kind         (tx_kind),
    .tx_port         (tx_port),
    .tx_class        (tx_class),
    .tx_handle       (tx_handle),
    .tx_length       (tx_length),
    .free_valid      (free_valid),
    .free_ready      (1'b1),
    .free_handle     (free_handle),
    .time_ns         (32'd0),
    .reg_request     (1'b0),
    .reg_write       (1'b0),
    .reg_address     (12'd0),
    .reg_write_data  (32'd0),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (reg_read_data),
    .tap_tdi         (1'b0),
    .tap_tdo         (tap_tdo),
    .tap_select      (1'b0),
    .tap_capture     (1'b0),
    .tap_shift       (1'b0),
    .tap_update      (1'b0),
    .scan_enable     (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Judged outputs
  // --------------------------------------------------------------------------

  // Handshake and status levels that a neighbour acts on in every cycle,
  // and scan_out, which must be low outside scan test. The tx_ fields,
  // free_handle and reg_read_data are qualified by their valid or
  // acknowledge and are only reported.
  localparam int CONTROLS = 21;

  logic [CONTROLS-1:0] controls;

  assign controls = {scan_out, tap_tdo, reg_acknowledge, free_valid, tx_valid, enq_ready};

  function automatic string control_name(int i);
    case (i)
      0:       return "enq_ready";
      1:       return "tx_valid";
      2:       return "free_valid";
      3:       return "reg_acknowledge";
      4:       return "tap_tdo";
      default: return $sformatf("scan_out[%0d]", i - 5);
    endcase
  endfunction

  int unknown_count [CONTROLS];
  int high_count    [CONTROLS];
  int samples;
  bit watching;

  // The handshakes that the interface holds low while their reset is asserted
  function automatic logic held_low(int i);
    case (i)
      0, 1, 2: return !rst_n;
      3:       return !rst_reg_n;
      default: return 1'b0;
    endcase
  endfunction

  task automatic sample_controls();
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i]))
        unknown_count[i]++;
      else if (held_low(i) && controls[i])
        high_count[i]++;
    end
  endtask

  // Sampled 1 ns after every edge of every clock while watching
  always @(posedge clk or posedge clk_reg or posedge tck) begin
    if (watching) begin
      #1;
      sample_controls();
    end
  end

  int qualified_unknown;

  always @(posedge clk) begin
    if (watching) begin
      #1;
      if ($isunknown({tx_kind, tx_port, tx_class, tx_handle, tx_length, free_handle}))
        qualified_unknown++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int errors;

  // The first sample is taken 1 ns after the watch starts, before any clock
  // edge, so that an output whose flop lost its reset and is only cleared by
  // the clock is still seen unknown.
  task automatic watch_start();
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_count[i] = 0;
      high_count[i]    = 0;
    end
    samples           = 0;
    qualified_unknown = 0;
    #1;
    sample_controls();
    watching = 1;
  endtask

  task automatic watch_end(string phase);
    watching = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] != 0) begin
        errors++;
        $display("%-22s %-16s MISS unknown in %0d of %0d samples",
                 phase, control_name(i), unknown_count[i], samples);
      end
      if (high_count[i] != 0) begin
        errors++;
        $display("%-22s %-16s MISS high during reset in %0d samples",
                 phase, control_name(i), high_count[i]);
      end
    end
    $display("%-22s %0d samples of %0d controls, qualified fields unknown in %0d cycles",
             phase, samples, CONTROLS, qualified_unknown);
  endtask

  task automatic set_reset(int domain, logic level);
    case (domain)
      0:       rst_n     = level;
      1:       rst_reg_n = level;
      default: trst_n    = level;
    endcase
  endtask

  // A domain's reset is released inside the block on the second edge of its
  // clock, so the release is followed by four edges of the slowest clock.
  task automatic pulse_reset(int domain, string phase);
    @(negedge clk);
    set_reset(domain, 1'b0);
    watch_start();
    repeat (4) @(posedge tck);
    set_reset(domain, 1'b1);
    repeat (4) @(posedge tck);
    repeat (400) @(posedge clk);
    watch_end(phase);
  endtask

  initial begin
    errors   = 0;
    watching = 0;

    // Power-up with every flop unknown, every reset low and the clocks running
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    trst_n    = 1'b0;
    watch_start();
    repeat (4) @(posedge tck);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    trst_n    = 1'b1;
    repeat (4) @(posedge tck);
    repeat (800) @(posedge clk);
    watch_end("power-up, every reset");

    // Each domain alone
    pulse_reset(0, "rst_n alone");
    pulse_reset(1, "rst_reg_n alone");
    pulse_reset(2, "trst_n alone");

    if (errors == 0)
      $display("NETSIM PASS reset check, no control output unknown");
    else
      $display("NETSIM FAIL reset check, %0d control outputs unknown or high in reset", errors);
    $finish;
  end

endmodule
