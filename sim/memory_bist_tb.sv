// ----------------------------------------------------------------------------
// memory_bist_tb.sv   Memory BIST of every macro through the TAP
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module memory_bist_tb;

  localparam int          MACROS         = 13;
  localparam int          REGISTER_BITS  = 50;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INITIAL    = 32'hFFFF_FFFF;

  // Result fields of the test data register
  localparam int BUSY_BIT       = 14;
  localparam int DONE_BIT       = 15;
  localparam int FAIL_BIT       = 16;
  localparam int CORE_READY_BIT = 17;
  localparam int SIGNATURE_LOW  = 18;

  // --------------------------------------------------------------------------
  // Clocks and device
  // --------------------------------------------------------------------------

  logic        clk;
  logic        clk_reg;
  logic        tck;
  logic        rst_n;
  logic        rst_reg_n;
  logic        trst_n;
  logic        tap_tdi;
  logic        tap_tdo;
  logic        tap_select;
  logic        tap_capture;
  logic        tap_shift;
  logic        tap_update;
  logic        enq_ready;
  logic        tx_valid;
  logic        free_valid;
  logic        reg_acknowledge;
  logic [15:0] scan_out;
  longint      cycle;

  initial clk     = 1'b0;
  initial clk_reg = 1'b0;
  initial tck     = 1'b0;
  always #4.1665 clk     = ~clk;
  always #10.0   clk_reg = ~clk_reg;
  always #20.0   tck     = ~tck;

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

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
    .tx_kind         (),
    .tx_port         (),
    .tx_class        (),
    .tx_handle       (),
    .tx_length       (),
    .free_valid      (free_valid),
    .free_ready      (1'b1),
    .free_handle     (),
    .time_ns         (32'd0),
    .reg_request     (1'b0),
    .reg_write       (1'b0),
    .reg_address     (12'd0),
    .reg_write_data  (32'd0),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_select      (tap_select),
    .tap_capture     (tap_capture),
    .tap_shift       (tap_shift),
    .tap_update      (tap_update),
    .scan_enable     (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Expected signatures
  // --------------------------------------------------------------------------

  // Words and ports of macros 0 to 12: descriptor banks, link banks, gate
  // lists, residence limits, sent and dropped counts
  function automatic int macro_words(int m);
    return (m < 8) ? 512 : 256;
  endfunction

  function automatic int macro_ports(int m);
    return ((m >= 4 && m < 8) || m >= 11) ? 2 : 1;
  endfunction

  function automatic string macro_name(int m);
    case (m)
      0, 1, 2, 3: return $sformatf("descriptor bank %0d", m);
      4, 5, 6, 7: return $sformatf("link bank %0d", m - 4);
      8, 9:       return $sformatf("gate list %0d", m - 8);
      10:         return "residence limits";
      11:         return "sent counts";
      12:         return "dropped counts";
      default:    return "all macros";
    endcase
  endfunction

  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [31:0] word);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      feedback = value[31] ^ word[i];
      value    = {value[30:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 32'd0);
    end
    return value;
  endfunction

  // A good macro gives five zero compare words per word and port.
  function automatic int compare_words(logic [12:0] mask);
    int total;
    total = 0;
    for (int m = 0; m < MACROS; m++)
      if (mask[m])
        total += 5 * macro_words(m) * macro_ports(m);
    return total;
  endfunction

  function automatic logic [31:0] good_signature(logic [12:0] mask);
    logic [31:0] crc;
    crc = CRC_INITIAL;
    for (int i = 0; i < compare_words(mask); i++)
      crc = crc_update(crc, 32'd0);
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Test data register access
  // --------------------------------------------------------------------------

  // Capture-DR, 50 Shift-DR and an optional Update-DR, bit 0 first
  task automatic tap_scan(input logic [REGISTER_BITS-1:0] shift_in, input bit update,
                          output logic [REGISTER_BITS-1:0] captured);
    @(negedge tck);
    tap_select  = 1'b1;
    tap_capture = 1'b1;
    tap_shift   = 1'b0;
    tap_update  = 1'b0;
    for (int i = 0; i < REGISTER_BITS; i++) begin
      @(negedge tck);
      captured[i] = tap_tdo;
      tap_capture = 1'b0;
      tap_shift   = 1'b1;
      tap_tdi     = shift_in[i];
    end
    @(negedge tck);
    tap_shift  = 1'b0;
    tap_update = update;
    @(negedge tck);
    tap_update = 1'b0;
    tap_select = 1'b0;
    tap_tdi    = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // One BIST run
  // --------------------------------------------------------------------------

  int errors;

  task automatic bist_run(logic [12:0] mask, string name);
    logic [REGISTER_BITS-1:0] command;
    logic [REGISTER_BITS-1:0] captured;
    logic [31:0]              expected;
    logic [31:0]              signature;
    longint                   started;
    longint                   limit;
    bit                       busy_seen;
    bit                       finished;
    bit                       good;
    string                    verdict;

    expected = good_signature(mask);
    limit    = 4 * longint'(compare_words(mask)) + 20000;

    // RUN low, then high, with the mask
    command       = '0;
    command[13:1] = mask;
    tap_scan(command, 1'b1, captured);
    command[0] = 1'b1;
    tap_scan(command, 1'b1, captured);
    started = cycle;

    busy_seen = 0;
    finished  = 0;
    while (!finished && cycle - started < limit) begin
      tap_scan('0, 1'b0, captured);
      busy_seen |= captured[BUSY_BIT];
      finished   = captured[DONE_BIT] && !captured[BUSY_BIT];
    end

    signature = captured[SIGNATURE_LOW +: 32];
    good      = finished && busy_seen && !captured[FAIL_BIT] && signature === expected;
    if (good)
      verdict = "ok";
    else if (!finished)
      verdict = "MISS no DONE";
    else if (!busy_seen)
      verdict = "MISS no BUSY";
    else
      verdict = "MISS";
    if (!good)
      errors++;

    $display("%-20s  mask %04h  cycles %6d  FAIL %b  signature %08h  expected %08h  %s",
             name, mask, cycle - started, captured[FAIL_BIT], signature, expected, verdict);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [REGISTER_BITS-1:0] captured;

    errors      = 0;
    tap_tdi     = 1'b0;
    tap_select  = 1'b0;
    tap_capture = 1'b0;
    tap_shift   = 1'b0;
    tap_update  = 1'b0;

    // Every domain in reset, clocks running
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    trst_n    = 1'b0;
    repeat (8) @(posedge tck);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    trst_n    = 1'b1;
    repeat (8) @(posedge tck);

    tap_scan('0, 1'b0, captured);
    if (captured[CORE_READY_BIT] !== 1'b1) begin
      $display("NETSIM FAIL CORE_READY is %b after reset", captured[CORE_READY_BIT]);
      $finish;
    end

    // Each macro alone, then all in one run
    for (int m = 0; m < MACROS; m++)
      bist_run(13'(1 << m), $sformatf("%2d %s", m, macro_name(m)));
    bist_run(13'h1FFF, "all macros");

    if (errors == 0)
      $display("NETSIM PASS memory BIST, %0d macros and one run of all", MACROS);
    else
      $display("NETSIM FAIL memory BIST, %0d of %0d runs wrong", errors, MACROS + 1);
    $finish;
  end

endmodule
