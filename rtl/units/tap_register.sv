// ----------------------------------------------------------------------------
// tap_register.sv   IEEE 1149.1 data register for the memory BIST
// ----------------------------------------------------------------------------

module tap_register
  import yoakum_qm_pkg::*;
(
  input  logic                         tck,
  input  logic                         trst_n,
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
  input  logic                         busy,
  input  logic                         done,
  input  logic                         fail,
  input  logic [31:0]                  signature
);

endmodule
