// ----------------------------------------------------------------------------
// time_base.sv   Registered time and time-step detection
// ----------------------------------------------------------------------------

module time_base
  import yoakum_qm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [TIME_BITS-1:0] time_ns,
  output logic [TIME_BITS-1:0] time_now,
  output logic [TIME_BITS-1:0] time_check,
  output logic                 time_step
);

  localparam int STEP_BITS = 20;
  localparam int STEP_HALF = STEP_BITS / 2;
  localparam int HIGH_BITS = TIME_BITS - STEP_BITS;

  logic [TIME_BITS-1:0] time_previous;
  logic [1:0]           samples;
  logic [STEP_BITS-1:0] now_low;
  logic [STEP_BITS-1:0] previous_low;
  logic [HIGH_BITS-1:0] now_high;
  logic [HIGH_BITS-1:0] previous_high;
  logic                 low_borrow;
  logic                 low_differs;
  logic                 high_same;
  logic                 high_one_up;
  logic                 moved;

  // Sample and previous sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now      <= '0;
      time_previous <= '0;
    end else begin
      time_now      <= time_ns;
      time_previous <= time_now;
    end
  end

  // The checker has its own copy of the sample, so that its window
  // compares do not wait on the tree that carries time_now across the
  // block. The copy has no reset, which also keeps synthesis from merging
  // it with time_now. The checker reads it only for a granted request,
  // several cycles after any reset.
  always_ff @(posedge clk) begin
    time_check <= time_ns;
  end

  // A step counts only once both registers hold samples taken after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
    end else if (samples != 2'd2) begin
      samples <= samples + 2'd1;
    end
  end

  // Backward, or forward by more than 2^20 ns, which is the difference of
  // the samples above 2^20 taken unsigned. The difference is not formed.
  // Its bits from 20 up are the upper halves' difference less the borrow
  // of the lower halves, and the step needs them at 2 or more, or at 1
  // with lower bits left over.
  assign now_low       = time_now[STEP_BITS-1:0];
  assign previous_low  = time_previous[STEP_BITS-1:0];
  assign now_high      = time_now[TIME_BITS-1:STEP_BITS];
  assign previous_high = time_previous[TIME_BITS-1:STEP_BITS];

  assign low_borrow  = now_low[STEP_BITS-1:STEP_HALF] < previous_low[STEP_BITS-1:STEP_HALF]
                       || (now_low[STEP_BITS-1:STEP_HALF] == previous_low[STEP_BITS-1:STEP_HALF]
                           && now_low[STEP_HALF-1:0] < previous_low[STEP_HALF-1:0]);
  assign low_differs = now_low != previous_low;
  assign high_same   = now_high == previous_high;

  // now_high + ~previous_high is zero exactly when every sum bit equals the
  // carry that the bits below would produce, which needs no carry chain.
  assign high_one_up = (now_high ^ ~previous_high) == {now_high[HIGH_BITS-2:0] | ~previous_high[HIGH_BITS-2:0], 1'b0};

  assign moved = low_borrow ? !high_one_up
                            : (!high_same && !high_one_up) || (high_one_up && low_differs);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_step <= 1'b0;
    end else begin
      time_step <= (samples == 2'd2) && moved;
    end
  end

endmodule
