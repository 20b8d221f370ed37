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

  localparam logic [TIME_BITS-1:0] STEP_LIMIT = TIME_BITS'(1) << 20;

  logic [TIME_BITS-1:0] time_previous;
  logic [1:0]           samples;
  logic [TIME_BITS-1:0] difference;
  logic                 backward;
  logic                 leap;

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

  // Backward, or forward by more than 2^20 ns
  assign difference = time_now - time_previous;
  assign backward   = difference[TIME_BITS-1];
  assign leap       = difference > STEP_LIMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_step <= 1'b0;
    end else begin
      time_step <= (samples == 2'd2) && (backward || leap);
    end
  end

endmodule
