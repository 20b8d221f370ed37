// ----------------------------------------------------------------------------
// register_block.sv   Register port front end and control registers
// ----------------------------------------------------------------------------

module register_block
  import yoakum_qm_pkg::*;
(
  // Register port pins, clk_reg domain
  input  logic                         clk_reg,
  input  logic                         rst_reg_n,
  input  logic                         reg_request,
  input  logic                         reg_write,
  input  logic [11:0]                  reg_address,
  input  logic [31:0]                  reg_write_data,
  output logic                         reg_acknowledge,
  output logic [31:0]                  reg_read_data,

  // Core side, clk domain
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,

  output logic                         core_enable,
  output logic [15:0]                  lead_ns,
  output logic [QUEUES-1:0][COUNT_BITS-1:0] queue_limit,
  output logic [QUEUE_BITS-1:0]        depth_select,
  input  logic [COUNT_BITS-1:0]        depth_value,
  input  logic [COUNT_BITS-1:0]        free_slots,
  input  logic                         time_step,
  input  logic                         aging_forced,
  input  logic                         bist_active,
  input  logic                         bist_finished,

  output logic [PORTS-1:0][TIME_BITS-1:0] base_time,
  output logic [PORTS-1:0][6:0]        list_length,
  output logic [PORTS-1:0]             restart,

  output logic                         gate_access_request,
  output logic                         gate_access_write,
  output logic [8:0]                   gate_access_address,
  output logic [47:0]                  gate_access_write_data,
  input  logic                         gate_access_done,
  input  logic [47:0]                  gate_access_read_data,

  output logic                         limit_access_request,
  output logic                         limit_access_write,
  output logic [STREAM_BITS-1:0]       limit_access_address,
  output logic [63:0]                  limit_access_write_data,
  input  logic                         limit_access_done,
  input  logic [63:0]                  limit_access_read_data,

  output logic                         count_access_request,
  output logic                         count_access_write,
  output logic                         count_access_select,
  output logic [STREAM_BITS-1:0]       count_access_address,
  output logic [31:0]                  count_access_write_data,
  input  logic                         count_access_done,
  input  logic [31:0]                  count_access_read_data
);

endmodule
