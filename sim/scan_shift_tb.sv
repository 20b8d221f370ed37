// ----------------------------------------------------------------------------
// scan_shift_tb.sv   Scan flush through all 16 chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  MARKER_AT   = 2048;
  localparam int  MARKER_BITS = 8;
  localparam real HALF_PERIOD = 20.0;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic              shift_clk;
  logic              scan_enable;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  yoakum_qm dut (
    .clk             (shift_clk),
    .clk_reg         (shift_clk),
    .tck             (shift_clk),
    .rst_n           (1'b1),
    .rst_reg_n       (1'b1),
    .trst_n          (1'b1),
    .test_mode       (test_mode),
    .enq_valid       (1'b0),
    .enq_ready       (),
    .enq_handle      (12'd0),
    .enq_length      (11'd0),
    .enq_timestamp   (32'd0),
    .enq_stream      (8'd0),
    .enq_queue       (6'd0),
    .tx_request      (8'd0),
    .tx_valid        (),
    .tx_kind         (),
    .tx_port         (),
    .tx_class        (),
    .tx_handle       (),
    .tx_length       (),
    .free_valid      (),
    .free_ready      (1'b1),
    .free_handle     (),
    .time_ns         (32'd0),
    .reg_request     (1'b0),
    .reg_write       (1'b0),
    .reg_address     (12'd0),
    .reg_write_data  (32'd0),
    .reg_acknowledge (),
    .reg_read_data   (),
    .tap_tdi         (1'b0),
    .tap_tdo         (),
    .tap_select      (1'b0),
    .tap_capture     (1'b0),
    .tap_shift       (1'b0),
    .tap_update      (1'b0),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // All three clocks shift together at 25 MHz. No chain crosses a domain,
  // so one clock source serves them all.
  initial shift_clk = 1'b0;
  always #(HALF_PERIOD) shift_clk = ~shift_clk;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int expected_length [CHAINS];
  int longest;
  int shifts;

  // 0011 repeated, with one marker (11101000) after the first 2048 bits
  // that breaks the period, so a chain four bits too long or too short
  // still mismatches.
  function automatic bit stream_bit(int chain, int k);
    int position;
    bit [MARKER_BITS-1:0] marker;
    marker   = 8'b1110_1000;
    position = k + chain;
    if (k >= MARKER_AT && k < MARKER_AT + MARKER_BITS)
      return marker[MARKER_BITS - 1 - (k - MARKER_AT)];
    return ((position % 4) >= 2);
  endfunction

  bit captured [CHAINS][2 * MAX_LENGTH + 64];

  initial begin
    string key;
    int    value;
    int    errors;
    int    checked;
    int    first_bad;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      key = $sformatf("length_%0d=%%d", c);
      if (!$value$plusargs(key, value)) begin
        $display("NETSIM FAIL no +length_%0d given", c);
        $finish;
      end
      expected_length[c] = value;
      if (expected_length[c] < 1 || expected_length[c] > MAX_LENGTH) begin
        $display("NETSIM FAIL chain %0d length %0d out of range", c, expected_length[c]);
        $finish;
      end
      if (expected_length[c] > longest)
        longest = expected_length[c];
    end

    // The marker must sit past the first full chain of output.
    shifts = (longest > MARKER_AT ? longest : MARKER_AT) + longest + 64;

    test_mode   = 1'b1;
    scan_enable = 1'b1;
    scan_in     = '0;

    // Shift
    for (int k = 0; k < shifts; k++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = stream_bit(c, k);
      @(posedge shift_clk);
      #1;
      for (int c = 0; c < CHAINS; c++)
        captured[c][k] = scan_out[c];
    end

    // Compare
    // After shift k, scan_out shows the bit that entered at shift k - L + 1.
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      checked   = 0;
      first_bad = -1;
      for (int k = expected_length[c] - 1; k < shifts; k++) begin
        checked++;
        if (captured[c][k] != stream_bit(c, k - expected_length[c] + 1)) begin
          if (first_bad < 0)
            first_bad = k;
        end
      end
      if (first_bad >= 0) begin
        errors++;
        $display("chain %2d length %4d  MISS  first wrong bit at shift %0d, measured length %0d",
                 c, expected_length[c], first_bad, measured_length(c));
      end else begin
        $display("chain %2d length %4d  ok    %0d bits compared", c, expected_length[c], checked);
      end
    end

    if (errors == 0)
      $display("NETSIM PASS scan shift, %0d chains, %0d shifts", CHAINS, shifts);
    else
      $display("NETSIM FAIL scan shift, %0d of %0d chains wrong", errors, CHAINS);
    $finish;
  end

  // Where the marker came out, for the report of a failing chain
  function automatic int measured_length(int chain);
    for (int length = 1; length <= MAX_LENGTH; length++) begin
      bit hit;
      hit = 1;
      for (int i = 0; i < MARKER_BITS; i++) begin
        int k;
        k = MARKER_AT + i + length - 1;
        if (k >= shifts || captured[chain][k] != stream_bit(chain, MARKER_AT + i))
          hit = 0;
      end
      if (hit)
        return length;
    end
    return -1;
  endfunction

endmodule
