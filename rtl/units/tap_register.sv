// ----------------------------------------------------------------------------
// tap_register.sv   IEEE 1149.1 data register for the memory BIST
// ----------------------------------------------------------------------------

module tap_register
  import yoakum_qm_pkg::*;
(
  input  logic                         tck,
  input  logic                         trst_n,
  input  logic                         core_rst_n,
  input  logic                         scan_enable,

  input  logic                         tap_tdi,
  output logic                         tap_tdo,
  input  logic                         tap_select,
  input  logic                         tap_capture,
  input  logic                         tap_shift,
  input  logic                         tap_update,

  // To the core, clk domain
  output logic                         run_request,
  output logic [MACRO_COUNT-1:0]       macro_mask,

  // From the core
  input  logic                         core_ready,
  input  logic                         run_mark,
  input  logic                         busy,
  input  logic                         done,
  input  logic                         fail,
  input  logic [31:0]                  signature
);

  localparam int REGISTER_BITS = 50;

  // --------------------------------------------------------------------------
  // Core levels
  // --------------------------------------------------------------------------

  logic core_ready_sync;
  logic mark_sync;
  logic busy_sync;
  logic done_sync;

  // The core reset pin clears the copy of CORE_READY at once, so that an
  // Update-DR in the first tck cycles of a core reset is refused, and the
  // first tck edge after any core reset still sees CORE_READY 0.
  sync_cell u_core_ready_sync (
    .clk      (tck),
    .rst_n    (core_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // These follow the core alone, so trst_n leaves them running and a capture
  // right after a test reset already shows the state of the core.

  sync_cell u_mark_sync (
    .clk      (tck),
    .rst_n    (1'b1),
    .data_in  (run_mark),
    .data_out (mark_sync)
  );

  sync_cell u_busy_sync (
    .clk      (tck),
    .rst_n    (1'b1),
    .data_in  (busy),
    .data_out (busy_sync)
  );

  sync_cell u_done_sync (
    .clk      (tck),
    .rst_n    (1'b1),
    .data_in  (done),
    .data_out (done_sync)
  );

  // --------------------------------------------------------------------------
  // Run and mask
  // --------------------------------------------------------------------------

  logic [REGISTER_BITS-1:0] shift_register;
  logic                     update;
  logic                     run_taken;
  logic                     run_start;
  logic                     run_cut;
  logic                     result_due;
  logic                     start_pending;
  logic                     mark_expected;
  logic                     result_valid;

  // RUN 0 is taken at every Update-DR, so that step 1 of a new sequence
  // always clears an old RUN 1, even during a core reset. Only the change to
  // 1 starts a run, and it needs the core ready.
  assign update    = tap_select && tap_update;
  assign run_taken = update && (core_ready_sync || !shift_register[0]);
  assign run_start = update && core_ready_sync && shift_register[0] && !run_request;

  // A core reset seen between a start and its result ends that start or run
  // without a result. RUN is cleared then, so that the tester reads RUN 0
  // and starts again.
  assign run_cut = result_due && !core_ready_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_request <= 1'b0;
    end else if (run_taken) begin
      run_request <= shift_register[0];
    end else if (run_cut) begin
      run_request <= 1'b0;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      result_due <= 1'b0;
    end else if (run_start) begin
      result_due <= 1'b1;
    end else if (result_valid || !core_ready_sync) begin
      result_due <= 1'b0;
    end
  end

  // Gated registers also take their clock during reset, so that a reset that
  // is already low when a simulation starts still loads their reset values.
  logic mask_clk;

  clock_gate u_mask_gate (
    .clk         (tck),
    .enable      (update || !trst_n),
    .test_enable (scan_enable),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge trst_n) begin
    if (!trst_n) begin
      macro_mask <= '0;
    end else begin
      macro_mask <= shift_register[13:1];
    end
  end

  // Result qualification
  // DONE of the previous run is still high here for a few cycles after a new
  // start, while the core already rewrites the signature. The result is
  // hidden from the start until the core's run mark has taken the value that
  // this start gives it. The mark changes only after DONE has fallen, and it
  // keeps its value while tck is stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
      mark_expected <= 1'b0;
    end else if (run_start) begin
      start_pending <= 1'b1;
      mark_expected <= !mark_sync;
    end else if (mark_sync == mark_expected) begin
      start_pending <= 1'b0;
    end
  end

  assign result_valid = done_sync && core_ready_sync && (!start_pending || mark_sync == mark_expected);

  // --------------------------------------------------------------------------
  // Shift register
  // --------------------------------------------------------------------------

  logic                     shift_clk;
  logic [REGISTER_BITS-1:0] capture_value;

  assign capture_value = {
    result_valid ? signature : 32'd0,
    core_ready_sync,
    result_valid && fail,
    result_valid,
    busy_sync,
    macro_mask,
    run_request && !run_cut
  };

  clock_gate u_shift_gate (
    .clk         (tck),
    .enable      ((tap_select && (tap_capture || tap_shift)) || !trst_n),
    .test_enable (scan_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge trst_n) begin
    if (!trst_n) begin
      shift_register <= '0;
    end else if (tap_capture) begin
      shift_register <= capture_value;
    end else begin
      shift_register <= {tap_tdi, shift_register[REGISTER_BITS-1:1]};
    end
  end

  assign tap_tdo = shift_register[0];

endmodule
