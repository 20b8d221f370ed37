// ----------------------------------------------------------------------------
// memory_bist.sv   March C- test of every macro with CRC signature
// ----------------------------------------------------------------------------

module memory_bist
  import yoakum_qm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,

  // From the test data register, tck domain
  input  logic                         run_request,
  input  logic [MACRO_COUNT-1:0]       macro_mask,

  // To the test data register, held while done is set
  output logic                         core_ready,
  output logic                         busy,
  output logic                         done,
  output logic                         fail,
  output logic [31:0]                  signature,

  // To the core
  output logic                         bist_active,
  output logic                         bist_finished,

  // BIST ports of every macro
  output logic                         bist_enable,
  output logic                         bist_write,
  output logic                         bist_data,
  output logic [ROW_BITS-1:0]          bist_address,
  output logic [MACRO_COUNT-1:0]       bist_select_a,
  output logic [MACRO_COUNT-1:0]       bist_select_b,

  // Captured read data of every macro
  input  logic [BANKS-1:0][63:0]       desc_read_data,
  input  logic [BANKS-1:0][15:0]       link_a_read_data,
  input  logic [BANKS-1:0][15:0]       link_b_read_data,
  input  logic [1:0][47:0]             gate_mem_read_data,
  input  logic [63:0]                  limit_read_data,
  input  logic [1:0][31:0]             count_a_read_data,
  input  logic [1:0][31:0]             count_b_read_data
);

endmodule
