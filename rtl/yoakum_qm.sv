// ----------------------------------------------------------------------------
// yoakum_qm.sv   Frame aging and residence-time discard unit
// ----------------------------------------------------------------------------

module yoakum_qm
  import yoakum_qm_pkg::*;
(
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        rst_reg_n,
  input  logic        trst_n,
  input  logic        test_mode,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [11:0] enq_handle,
  input  logic [10:0] enq_length,
  input  logic [31:0] enq_timestamp,
  input  logic [7:0]  enq_stream,
  input  logic [5:0]  enq_queue,

  input  logic [7:0]  tx_request,
  output logic        tx_valid,
  output logic [1:0]  tx_kind,
  output logic [2:0]  tx_port,
  output logic [2:0]  tx_class,
  output logic [11:0] tx_handle,
  output logic [10:0] tx_length,

  output logic        free_valid,
  input  logic        free_ready,
  output logic [11:0] free_handle,

  input  logic [31:0] time_ns,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_acknowledge,
  output logic [31:0] reg_read_data,

  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        tap_select,
  input  logic        tap_capture,
  input  logic        tap_shift,
  input  logic        tap_update,

  input  logic        scan_enable,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic reg_rst_n;
  logic tap_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n)
  );

  reset_sync u_tap_reset (
    .clk        (tck),
    .rst_n      (trst_n),
    .test_mode  (test_mode),
    .rst_sync_n (tap_rst_n)
  );

  // Chains are stitched by the flow, so the ports stand unconnected here.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Nets between units
  // --------------------------------------------------------------------------

  // BIST copies: units datapath, gate control, register block, and macro
  // groups bank 0 to 3, gate lists, limits, counts
  localparam int BIST_UNITS     = 3;
  localparam int UNIT_DATAPATH  = 0;
  localparam int UNIT_GATES     = 1;
  localparam int UNIT_REGISTERS = 2;
  localparam int BIST_GROUPS    = 7;
  localparam int GROUP_BANK0    = 0;
  localparam int GROUP_GATE     = 4;
  localparam int GROUP_LIMIT    = 5;
  localparam int GROUP_COUNT    = 6;

  logic [TIME_BITS-1:0]                time_now;
  logic                                time_step;
  logic                                aging_forced;

  logic [QUEUES-1:0]                   gate_open;
  logic [QUEUES-1:0]                   gate_always_open;
  logic [QUEUES-1:0]                   gate_end_found;
  logic [QUEUES-1:0][TIME_BITS-1:0]    gate_end;
  logic [QUEUES-1:0][TIME_BITS-1:0]    gate_next_open;

  logic                                core_enable;
  logic [15:0]                         lead_ns;
  logic [QUEUES-1:0][COUNT_BITS-1:0]   queue_limit;
  logic [QUEUE_BITS-1:0]               depth_select;
  logic [COUNT_BITS-1:0]               depth_value;
  logic [COUNT_BITS-1:0]               free_slots;
  logic [PORTS-1:0][TIME_BITS-1:0]     base_time;
  logic [PORTS-1:0][6:0]               list_length;
  logic [PORTS-1:0]                    restart;

  logic                                gate_access_request;
  logic                                gate_access_write;
  logic [8:0]                          gate_access_address;
  logic [47:0]                         gate_access_write_data;
  logic                                gate_access_done;
  logic [47:0]                         gate_access_read_data;
  logic                                limit_access_request;
  logic                                limit_access_write;
  logic [STREAM_BITS-1:0]              limit_access_address;
  logic [63:0]                         limit_access_write_data;
  logic                                limit_access_done;
  logic [63:0]                         limit_access_read_data;
  logic                                count_access_request;
  logic                                count_access_write;
  logic                                count_access_select;
  logic [STREAM_BITS-1:0]              count_access_address;
  logic [31:0]                         count_access_write_data;
  logic                                count_access_done;
  logic [31:0]                         count_access_read_data;

  logic                                run_request;
  logic [MACRO_COUNT-1:0]              macro_mask;
  logic                                bist_core_ready;
  logic                                bist_run_mark;
  logic                                bist_busy;
  logic                                bist_done;
  logic                                bist_fail;
  logic [31:0]                         bist_signature;
  logic [BIST_UNITS-1:0]               bist_active;
  logic [BIST_UNITS-1:0]               bist_finished;
  logic [BIST_GROUPS-1:0]              bist_enable;
  logic [BIST_GROUPS-1:0]              bist_write;
  logic [BIST_GROUPS-1:0]              bist_data;
  logic [BIST_GROUPS-1:0][ROW_BITS-1:0] bist_address;
  logic [MACRO_COUNT-1:0]              bist_select_a;
  logic [MACRO_COUNT-1:0]              bist_select_b;

  // Memory pins
  logic [BANKS-1:0]                    desc_enable;
  logic [BANKS-1:0]                    desc_write;
  logic [BANKS-1:0][ROW_BITS-1:0]      desc_address;
  logic [BANKS-1:0][63:0]              desc_write_data;
  logic [BANKS-1:0][63:0]              desc_read_data;
  logic [BANKS-1:0]                    link_a_enable;
  logic [BANKS-1:0]                    link_a_write;
  logic [BANKS-1:0][ROW_BITS-1:0]      link_a_address;
  logic [BANKS-1:0][15:0]              link_a_write_data;
  logic [BANKS-1:0][15:0]              link_a_read_data;
  logic [BANKS-1:0]                    link_b_enable;
  logic [BANKS-1:0]                    link_b_write;
  logic [BANKS-1:0][ROW_BITS-1:0]      link_b_address;
  logic [BANKS-1:0][15:0]              link_b_write_data;
  logic [BANKS-1:0][15:0]              link_b_read_data;
  logic [1:0]                          gate_mem_enable;
  logic [1:0]                          gate_mem_write;
  logic [1:0][7:0]                     gate_mem_address;
  logic [1:0][47:0]                    gate_mem_write_data;
  logic [1:0][47:0]                    gate_mem_read_data;
  logic                                limit_enable;
  logic                                limit_write;
  logic [STREAM_BITS-1:0]              limit_address;
  logic [63:0]                         limit_write_data;
  logic [63:0]                         limit_read_data;
  logic [1:0]                          count_a_enable;
  logic [1:0]                          count_a_write;
  logic [1:0][STREAM_BITS-1:0]         count_a_address;
  logic [1:0][31:0]                    count_a_write_data;
  logic [1:0][31:0]                    count_a_read_data;
  logic [1:0]                          count_b_enable;
  logic [1:0]                          count_b_write;
  logic [1:0][STREAM_BITS-1:0]         count_b_address;
  logic [1:0][31:0]                    count_b_write_data;
  logic [1:0][31:0]                    count_b_read_data;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  datapath u_datapath (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_enable             (scan_enable),
    .enq_valid               (enq_valid),
    .enq_ready               (enq_ready),
    .enq_handle              (enq_handle),
    .enq_length              (enq_length),
    .enq_timestamp           (enq_timestamp),
    .enq_stream              (enq_stream),
    .enq_queue               (enq_queue),
    .tx_request              (tx_request),
    .tx_valid                (tx_valid),
    .tx_kind                 (tx_kind),
    .tx_port                 (tx_port),
    .tx_class                (tx_class),
    .tx_handle               (tx_handle),
    .tx_length               (tx_length),
    .free_valid              (free_valid),
    .free_ready              (free_ready),
    .free_handle             (free_handle),
    .time_ns                 (time_ns),
    .time_now                (time_now),
    .time_step               (time_step),
    .aging_forced            (aging_forced),
    .gate_open               (gate_open),
    .gate_always_open        (gate_always_open),
    .gate_end_found          (gate_end_found),
    .gate_end                (gate_end),
    .gate_next_open          (gate_next_open),
    .core_enable             (core_enable),
    .core_clear              (bist_finished[UNIT_DATAPATH]),
    .bist_active             (bist_active[UNIT_DATAPATH]),
    .lead_ns                 (lead_ns),
    .queue_limit             (queue_limit),
    .depth_select            (depth_select),
    .depth_value             (depth_value),
    .free_slots              (free_slots),
    .limit_access_request    (limit_access_request),
    .limit_access_write      (limit_access_write),
    .limit_access_address    (limit_access_address),
    .limit_access_write_data (limit_access_write_data),
    .limit_access_done       (limit_access_done),
    .limit_access_read_data  (limit_access_read_data),
    .count_access_request    (count_access_request),
    .count_access_write      (count_access_write),
    .count_access_select     (count_access_select),
    .count_access_address    (count_access_address),
    .count_access_write_data (count_access_write_data),
    .count_access_done       (count_access_done),
    .count_access_read_data  (count_access_read_data),
    .desc_enable             (desc_enable),
    .desc_write              (desc_write),
    .desc_address            (desc_address),
    .desc_write_data         (desc_write_data),
    .desc_read_data          (desc_read_data),
    .link_a_enable           (link_a_enable),
    .link_a_write            (link_a_write),
    .link_a_address          (link_a_address),
    .link_a_write_data       (link_a_write_data),
    .link_a_read_data        (link_a_read_data),
    .link_b_enable           (link_b_enable),
    .link_b_write            (link_b_write),
    .link_b_address          (link_b_address),
    .link_b_write_data       (link_b_write_data),
    .link_b_read_data        (link_b_read_data),
    .limit_enable            (limit_enable),
    .limit_write             (limit_write),
    .limit_address           (limit_address),
    .limit_write_data        (limit_write_data),
    .limit_read_data         (limit_read_data),
    .count_a_enable          (count_a_enable),
    .count_a_write           (count_a_write),
    .count_a_address         (count_a_address),
    .count_a_write_data      (count_a_write_data),
    .count_a_read_data       (count_a_read_data),
    .count_b_enable          (count_b_enable),
    .count_b_write           (count_b_write),
    .count_b_address         (count_b_address),
    .count_b_write_data      (count_b_write_data),
    .count_b_read_data       (count_b_read_data)
  );

  gate_control u_gate_control (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_enable            (scan_enable),
    .time_now               (time_now),
    .time_step              (time_step),
    .core_enable            (core_enable),
    .core_clear             (bist_finished[UNIT_GATES]),
    .bist_active            (bist_active[UNIT_GATES]),
    .base_time              (base_time),
    .list_length            (list_length),
    .restart                (restart),
    .gate_access_request    (gate_access_request),
    .gate_access_write      (gate_access_write),
    .gate_access_address    (gate_access_address),
    .gate_access_write_data (gate_access_write_data),
    .gate_access_done       (gate_access_done),
    .gate_access_read_data  (gate_access_read_data),
    .gate_mem_enable        (gate_mem_enable),
    .gate_mem_write         (gate_mem_write),
    .gate_mem_address       (gate_mem_address),
    .gate_mem_write_data    (gate_mem_write_data),
    .gate_mem_read_data     (gate_mem_read_data),
    .gate_open              (gate_open),
    .gate_always_open       (gate_always_open),
    .gate_end_found         (gate_end_found),
    .gate_end               (gate_end),
    .gate_next_open         (gate_next_open)
  );

  register_block u_register_block (
    .clk_reg                 (clk_reg),
    .rst_reg_n               (reg_rst_n),
    .reg_request             (reg_request),
    .reg_write               (reg_write),
    .reg_address             (reg_address),
    .reg_write_data          (reg_write_data),
    .reg_acknowledge         (reg_acknowledge),
    .reg_read_data           (reg_read_data),
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_enable             (scan_enable),
    .core_enable             (core_enable),
    .lead_ns                 (lead_ns),
    .queue_limit             (queue_limit),
    .depth_select            (depth_select),
    .depth_value             (depth_value),
    .free_slots              (free_slots),
    .time_step               (time_step),
    .aging_forced            (aging_forced),
    .bist_active             (bist_active[UNIT_REGISTERS]),
    .bist_finished           (bist_finished[UNIT_REGISTERS]),
    .base_time               (base_time),
    .list_length             (list_length),
    .restart                 (restart),
    .gate_access_request     (gate_access_request),
    .gate_access_write       (gate_access_write),
    .gate_access_address     (gate_access_address),
    .gate_access_write_data  (gate_access_write_data),
    .gate_access_done        (gate_access_done),
    .gate_access_read_data   (gate_access_read_data),
    .limit_access_request    (limit_access_request),
    .limit_access_write      (limit_access_write),
    .limit_access_address    (limit_access_address),
    .limit_access_write_data (limit_access_write_data),
    .limit_access_done       (limit_access_done),
    .limit_access_read_data  (limit_access_read_data),
    .count_access_request    (count_access_request),
    .count_access_write      (count_access_write),
    .count_access_select     (count_access_select),
    .count_access_address    (count_access_address),
    .count_access_write_data (count_access_write_data),
    .count_access_done       (count_access_done),
    .count_access_read_data  (count_access_read_data)
  );

  memory_bist #(
    .BIST_GROUPS (BIST_GROUPS),
    .BIST_UNITS  (BIST_UNITS)
  ) u_memory_bist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_enable        (scan_enable),
    .run_request        (run_request),
    .macro_mask         (macro_mask),
    .core_ready         (bist_core_ready),
    .run_mark           (bist_run_mark),
    .busy               (bist_busy),
    .done               (bist_done),
    .fail               (bist_fail),
    .signature          (bist_signature),
    .bist_active        (bist_active),
    .bist_finished      (bist_finished),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_data          (bist_data),
    .bist_address       (bist_address),
    .bist_select_a      (bist_select_a),
    .bist_select_b      (bist_select_b),
    .desc_read_data     (desc_read_data),
    .link_a_read_data   (link_a_read_data),
    .link_b_read_data   (link_b_read_data),
    .gate_mem_read_data (gate_mem_read_data),
    .limit_read_data    (limit_read_data),
    .count_a_read_data  (count_a_read_data),
    .count_b_read_data  (count_b_read_data)
  );

  tap_register u_tap_register (
    .tck          (tck),
    .trst_n       (tap_rst_n),
    .core_rst_n   (rst_n),
    .scan_enable  (scan_enable),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .tap_select   (tap_select),
    .tap_capture  (tap_capture),
    .tap_shift    (tap_shift),
    .tap_update   (tap_update),
    .run_request  (run_request),
    .macro_mask   (macro_mask),
    .core_ready   (bist_core_ready),
    .run_mark     (bist_run_mark),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .signature    (bist_signature)
  );

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    sram_512x64 u_desc (
      .clk             (clk),
      .enable          (desc_enable[bank]),
      .write           (desc_write[bank]),
      .address         (desc_address[bank]),
      .write_data      (desc_write_data[bank]),
      .read_data       (desc_read_data[bank]),
      .bist_enable     (bist_enable[GROUP_BANK0 + bank]),
      .bist_select     (bist_select_a[MACRO_DESC0 + bank]),
      .bist_write      (bist_write[GROUP_BANK0 + bank]),
      .bist_address    (bist_address[GROUP_BANK0 + bank]),
      .bist_write_data ({64{bist_data[GROUP_BANK0 + bank]}})
    );

    sram_2p_512x16 u_link (
      .clk               (clk),
      .a_enable          (link_a_enable[bank]),
      .a_write           (link_a_write[bank]),
      .a_address         (link_a_address[bank]),
      .a_write_data      (link_a_write_data[bank]),
      .a_read_data       (link_a_read_data[bank]),
      .b_enable          (link_b_enable[bank]),
      .b_write           (link_b_write[bank]),
      .b_address         (link_b_address[bank]),
      .b_write_data      (link_b_write_data[bank]),
      .b_read_data       (link_b_read_data[bank]),
      .bist_enable       (bist_enable[GROUP_BANK0 + bank]),
      .bist_a_select     (bist_select_a[MACRO_LINK0 + bank]),
      .bist_a_write      (bist_write[GROUP_BANK0 + bank]),
      .bist_a_address    (bist_address[GROUP_BANK0 + bank]),
      .bist_a_write_data ({16{bist_data[GROUP_BANK0 + bank]}}),
      .bist_b_select     (bist_select_b[MACRO_LINK0 + bank]),
      .bist_b_write      (bist_write[GROUP_BANK0 + bank]),
      .bist_b_address    (bist_address[GROUP_BANK0 + bank]),
      .bist_b_write_data ({16{bist_data[GROUP_BANK0 + bank]}})
    );

  end

  for (genvar half = 0; half < 2; half++) begin : g_gate

    sram_256x48 u_gate_list (
      .clk             (clk),
      .enable          (gate_mem_enable[half]),
      .write           (gate_mem_write[half]),
      .address         (gate_mem_address[half]),
      .write_data      (gate_mem_write_data[half]),
      .read_data       (gate_mem_read_data[half]),
      .bist_enable     (bist_enable[GROUP_GATE]),
      .bist_select     (bist_select_a[MACRO_GATE0 + half]),
      .bist_write      (bist_write[GROUP_GATE]),
      .bist_address    (bist_address[GROUP_GATE][7:0]),
      .bist_write_data ({48{bist_data[GROUP_GATE]}})
    );

  end

  sram_256x64 u_limit (
    .clk             (clk),
    .enable          (limit_enable),
    .write           (limit_write),
    .address         (limit_address),
    .write_data      (limit_write_data),
    .read_data       (limit_read_data),
    .bist_enable     (bist_enable[GROUP_LIMIT]),
    .bist_select     (bist_select_a[MACRO_LIMIT]),
    .bist_write      (bist_write[GROUP_LIMIT]),
    .bist_address    (bist_address[GROUP_LIMIT][7:0]),
    .bist_write_data ({64{bist_data[GROUP_LIMIT]}})
  );

  // Index 0 holds the sent counts and index 1 the dropped counts.
  for (genvar kind = 0; kind < 2; kind++) begin : g_count

    sram_2p_256x32 u_count (
      .clk               (clk),
      .a_enable          (count_a_enable[kind]),
      .a_write           (count_a_write[kind]),
      .a_address         (count_a_address[kind]),
      .a_write_data      (count_a_write_data[kind]),
      .a_read_data       (count_a_read_data[kind]),
      .b_enable          (count_b_enable[kind]),
      .b_write           (count_b_write[kind]),
      .b_address         (count_b_address[kind]),
      .b_write_data      (count_b_write_data[kind]),
      .b_read_data       (count_b_read_data[kind]),
      .bist_enable       (bist_enable[GROUP_COUNT]),
      .bist_a_select     (bist_select_a[MACRO_SENT + kind]),
      .bist_a_write      (bist_write[GROUP_COUNT]),
      .bist_a_address    (bist_address[GROUP_COUNT][7:0]),
      .bist_a_write_data ({32{bist_data[GROUP_COUNT]}}),
      .bist_b_select     (bist_select_b[MACRO_SENT + kind]),
      .bist_b_write      (bist_write[GROUP_COUNT]),
      .bist_b_address    (bist_address[GROUP_COUNT][7:0]),
      .bist_b_write_data ({32{bist_data[GROUP_COUNT]}})
    );

  end

endmodule
