// ----------------------------------------------------------------------------
// gate_control.sv   Eight gate engines and their gate-list memories
// ----------------------------------------------------------------------------

module gate_control
  import yoakum_qm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,

  input  logic [TIME_BITS-1:0]         time_now,
  input  logic                         time_step,
  input  logic                         core_enable,
  input  logic                         core_clear,
  input  logic                         bist_active,

  // Per-port list registers
  input  logic [PORTS-1:0][TIME_BITS-1:0] base_time,
  input  logic [PORTS-1:0][6:0]        list_length,
  input  logic [PORTS-1:0]             restart,

  // Register access to the gate lists, address {port, entry}
  input  logic                         gate_access_request,
  input  logic                         gate_access_write,
  input  logic [8:0]                   gate_access_address,
  input  logic [47:0]                  gate_access_write_data,
  output logic                         gate_access_done,
  output logic [47:0]                  gate_access_read_data,

  // Gate-list memories, ports 0 to 3 and 4 to 7
  output logic [1:0]                   gate_mem_enable,
  output logic [1:0]                   gate_mem_write,
  output logic [1:0][7:0]              gate_mem_address,
  output logic [1:0][47:0]             gate_mem_write_data,
  input  logic [1:0][47:0]             gate_mem_read_data,

  // Gate state, index port * 8 + class
  output logic [QUEUES-1:0]            gate_open,
  output logic [QUEUES-1:0]            gate_always_open,
  output logic [QUEUES-1:0]            gate_end_found,
  output logic [QUEUES-1:0][TIME_BITS-1:0] gate_end,
  output logic [QUEUES-1:0][TIME_BITS-1:0] gate_next_open
);

endmodule
