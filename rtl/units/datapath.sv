// ----------------------------------------------------------------------------
// datapath.sv   Enqueue, queues, heads, checker and statistics
// ----------------------------------------------------------------------------

module datapath
  import yoakum_qm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,

  // Enqueue pins
  input  logic                         enq_valid,
  output logic                         enq_ready,
  input  logic [HANDLE_BITS-1:0]       enq_handle,
  input  logic [LENGTH_BITS-1:0]       enq_length,
  input  logic [TIME_BITS-1:0]         enq_timestamp,
  input  logic [STREAM_BITS-1:0]       enq_stream,
  input  logic [QUEUE_BITS-1:0]        enq_queue,

  // Transmit selection pins
  input  logic [PORTS-1:0]             tx_request,
  output logic                         tx_valid,
  output logic [1:0]                   tx_kind,
  output logic [2:0]                   tx_port,
  output logic [2:0]                   tx_class,
  output logic [HANDLE_BITS-1:0]       tx_handle,
  output logic [LENGTH_BITS-1:0]       tx_length,

  // Handle return pins
  output logic                         free_valid,
  input  logic                         free_ready,
  output logic [HANDLE_BITS-1:0]       free_handle,

  // Time pins and the registered time
  input  logic [TIME_BITS-1:0]         time_ns,
  output logic [TIME_BITS-1:0]         time_now,
  output logic                         time_step,
  output logic                         aging_forced,

  // Gate state, index port * 8 + class
  input  logic [QUEUES-1:0]            gate_open,
  input  logic [QUEUES-1:0]            gate_always_open,
  input  logic [QUEUES-1:0]            gate_end_found,
  input  logic [QUEUES-1:0][TIME_BITS-1:0] gate_end,
  input  logic [QUEUES-1:0][TIME_BITS-1:0] gate_next_open,

  // Control registers
  input  logic                         core_enable,
  input  logic                         core_clear,
  input  logic                         bist_active,
  input  logic [15:0]                  lead_ns,
  input  logic [QUEUES-1:0][COUNT_BITS-1:0] queue_limit,
  input  logic [QUEUE_BITS-1:0]        depth_select,
  output logic [COUNT_BITS-1:0]        depth_value,
  output logic [COUNT_BITS-1:0]        free_slots,

  // Register access to the residence limits
  input  logic                         limit_access_request,
  input  logic                         limit_access_write,
  input  logic [STREAM_BITS-1:0]       limit_access_address,
  input  logic [63:0]                  limit_access_write_data,
  output logic                         limit_access_done,
  output logic [63:0]                  limit_access_read_data,

  // Register access to the counts, select 0 sent and 1 dropped
  input  logic                         count_access_request,
  input  logic                         count_access_write,
  input  logic                         count_access_select,
  input  logic [STREAM_BITS-1:0]       count_access_address,
  input  logic [31:0]                  count_access_write_data,
  output logic                         count_access_done,
  output logic [31:0]                  count_access_read_data,

  // Descriptor banks
  output logic [BANKS-1:0]             desc_enable,
  output logic [BANKS-1:0]             desc_write,
  output logic [BANKS-1:0][ROW_BITS-1:0] desc_address,
  output logic [BANKS-1:0][63:0]       desc_write_data,
  input  logic [BANKS-1:0][63:0]       desc_read_data,

  // Link banks, ports A and B
  output logic [BANKS-1:0]             link_a_enable,
  output logic [BANKS-1:0]             link_a_write,
  output logic [BANKS-1:0][ROW_BITS-1:0] link_a_address,
  output logic [BANKS-1:0][15:0]       link_a_write_data,
  input  logic [BANKS-1:0][15:0]       link_a_read_data,
  output logic [BANKS-1:0]             link_b_enable,
  output logic [BANKS-1:0]             link_b_write,
  output logic [BANKS-1:0][ROW_BITS-1:0] link_b_address,
  output logic [BANKS-1:0][15:0]       link_b_write_data,
  input  logic [BANKS-1:0][15:0]       link_b_read_data,

  // Residence limit memory
  output logic                         limit_enable,
  output logic                         limit_write,
  output logic [STREAM_BITS-1:0]       limit_address,
  output logic [63:0]                  limit_write_data,
  input  logic [63:0]                  limit_read_data,

  // Sent and dropped count memories, ports A and B
  output logic [1:0]                   count_a_enable,
  output logic [1:0]                   count_a_write,
  output logic [1:0][STREAM_BITS-1:0]  count_a_address,
  output logic [1:0][31:0]             count_a_write_data,
  input  logic [1:0][31:0]             count_a_read_data,
  output logic [1:0]                   count_b_enable,
  output logic [1:0]                   count_b_write,
  output logic [1:0][STREAM_BITS-1:0]  count_b_address,
  output logic [1:0][31:0]             count_b_write_data,
  input  logic [1:0][31:0]             count_b_read_data
);

endmodule
