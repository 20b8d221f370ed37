// ----------------------------------------------------------------------------
// control_registers.sv   Control and status registers of the map
// ----------------------------------------------------------------------------

module control_registers
  import yoakum_qm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_enable,

  input  logic                              write_strobe,
  input  logic                              read_region,
  input  logic [7:0]                        address,
  input  logic [7:0]                        queue_address,
  input  logic [31:0]                       write_data,
  output logic [31:0]                       read_value,

  input  logic                              time_step,
  input  logic                              aging_forced,
  input  logic                              bist_finished,
  input  logic [COUNT_BITS-1:0]             free_slots,
  input  logic [COUNT_BITS-1:0]             depth_value,

  output logic                              core_enable,
  output logic [15:0]                       lead_ns,
  output logic [QUEUES-1:0][COUNT_BITS-1:0] queue_limit,
  output logic [PORTS-1:0][TIME_BITS-1:0]   base_time,
  output logic [PORTS-1:0][6:0]             list_length,
  output logic [PORTS-1:0]                  restart
);

  localparam logic [31:0]           BLOCK_ID      = 32'h5951_4D01;
  localparam logic [15:0]           LEAD_RESET    = 16'd128;
  localparam logic [COUNT_BITS-1:0] LIMIT_RESET   = 12'd32;
  localparam logic [6:0]            LENGTH_RESET  = 7'd1;
  localparam int                    LIMIT_GROUPS  = QUEUES / 8;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  // Every register has its own registered read and write select, so that
  // neither the read multiplexer nor a clock-gate enable sees the address
  // decode or the access state in the cycle that uses it.
  logic              read_id;
  logic              read_status;
  logic              read_control;
  logic              read_lead;
  logic              read_free;
  logic              read_depth;
  logic [PORTS-1:0]  read_base;
  logic [PORTS-1:0]  read_length;
  logic [QUEUES-1:0] read_limit;

  logic              write_status;
  logic              write_control;
  logic              write_lead;
  logic [PORTS-1:0]  write_base;
  logic [PORTS-1:0]  write_length;
  logic [QUEUES-1:0] write_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_id       <= 1'b0;
      read_status   <= 1'b0;
      read_control  <= 1'b0;
      read_lead     <= 1'b0;
      read_free     <= 1'b0;
      read_depth    <= 1'b0;
      write_status  <= 1'b0;
      write_control <= 1'b0;
      write_lead    <= 1'b0;
    end else begin
      read_id       <= read_region && (address == 8'h00);
      read_status   <= read_region && (address == 8'h01);
      read_control  <= read_region && (address == 8'h02);
      read_lead     <= read_region && (address == 8'h03);
      read_free     <= read_region && (address == 8'h04);
      read_depth    <= read_region && (address[7:6] == 2'b10);
      write_status  <= write_strobe && (address == 8'h01);
      write_control <= write_strobe && (address == 8'h02);
      write_lead    <= write_strobe && (address == 8'h03);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_decode
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_base[p]    <= 1'b0;
        read_length[p]  <= 1'b0;
        write_base[p]   <= 1'b0;
        write_length[p] <= 1'b0;
      end else begin
        read_base[p]    <= read_region && (address == 8'h10 + 8'(2 * p));
        read_length[p]  <= read_region && (address == 8'h11 + 8'(2 * p));
        write_base[p]   <= write_strobe && (address == 8'h10 + 8'(2 * p));
        write_length[p] <= write_strobe && (address == 8'h11 + 8'(2 * p));
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue_decode
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_limit[q]  <= 1'b0;
        write_limit[q] <= 1'b0;
      end else begin
        read_limit[q]  <= read_region && (queue_address == 8'h40 + 8'(q));
        write_limit[q] <= write_strobe && (queue_address == 8'h40 + 8'(q));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status and control
  // --------------------------------------------------------------------------

  logic contents_lost;
  logic time_step_seen;
  logic enable_rise;
  logic resetting;

  // Gated registers also take their clock during reset, so that a reset that
  // is already low when a simulation starts still loads their reset values.
  assign resetting   = !rst_n;
  assign enable_rise = write_control && write_data[0] && !core_enable;

  // An event in the cycle of a write-one-to-clear is kept, and the end of a
  // BIST run wins over an ENABLE write in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contents_lost  <= 1'b1;
      time_step_seen <= 1'b0;
      core_enable    <= 1'b0;
    end else begin
      if (bist_finished) begin
        contents_lost <= 1'b1;
      end else if (write_status && write_data[0]) begin
        contents_lost <= 1'b0;
      end

      if (time_step) begin
        time_step_seen <= 1'b1;
      end else if (write_status && write_data[1]) begin
        time_step_seen <= 1'b0;
      end

      if (bist_finished) begin
        core_enable <= 1'b0;
      end else if (write_control) begin
        core_enable <= write_data[0];
      end
    end
  end

  // List restarts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        restart[p] <= !bist_finished && (enable_rise || (write_base[p] && core_enable));
      end
    end
  end

  // Lead time
  logic lead_clk;

  clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (write_lead || resetting),
    .test_enable (scan_enable),
    .gated_clk   (lead_clk)
  );

  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_ns <= LEAD_RESET;
    end else begin
      lead_ns <= write_data[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Gate list base times and lengths
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    logic                 base_clk;
    logic                 length_clk;
    logic [TIME_BITS-1:0] base_value;
    logic [6:0]           length_value;

    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (write_base[p] || resetting),
      .test_enable (scan_enable),
      .gated_clk   (base_clk)
    );

    clock_gate u_length_gate (
      .clk         (clk),
      .enable      (write_length[p] || resetting),
      .test_enable (scan_enable),
      .gated_clk   (length_clk)
    );

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        base_value <= '0;
      end else begin
        base_value <= write_data;
      end
    end

    always_ff @(posedge length_clk or negedge rst_n) begin
      if (!rst_n) begin
        length_value <= LENGTH_RESET;
      end else begin
        length_value <= write_data[6:0];
      end
    end

    assign base_time[p]   = base_value;
    assign list_length[p] = length_value;

  end

  // --------------------------------------------------------------------------
  // Queue limits
  // --------------------------------------------------------------------------

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue

    logic                  limit_clk;
    logic [COUNT_BITS-1:0] limit_value;

    clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (write_limit[q] || resetting),
      .test_enable (scan_enable),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk or negedge rst_n) begin
      if (!rst_n) begin
        limit_value <= LIMIT_RESET;
      end else begin
        limit_value <= write_data[COUNT_BITS-1:0];
      end
    end

    assign queue_limit[q] = limit_value;

  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  // Two registered AND-OR levels: one word per group of sources, then the OR
  // of the groups. The value is read three cycles after the address settles.
  logic [31:0]                               misc_word;
  logic [31:0]                               port_word;
  logic [COUNT_BITS-1:0]                     depth_word;
  logic [LIMIT_GROUPS-1:0][COUNT_BITS-1:0]   limit_word;
  logic [COUNT_BITS-1:0]                     limit_any;

  always_ff @(posedge clk) begin
    misc_word <= ({32{read_id}}      & BLOCK_ID)
               | ({32{read_status}}  & {29'd0, aging_forced, time_step_seen, contents_lost})
               | ({32{read_control}} & {31'd0, core_enable})
               | ({32{read_lead}}    & {16'd0, lead_ns})
               | ({32{read_free}}    & {20'd0, free_slots});
    depth_word <= {COUNT_BITS{read_depth}} & depth_value;
  end

  always_ff @(posedge clk) begin
    logic [31:0] port_any;
    port_any = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_any = port_any
               | ({32{read_base[p]}}   & base_time[p])
               | ({32{read_length[p]}} & {25'd0, list_length[p]});
    end
    port_word <= port_any;
  end

  for (genvar g = 0; g < LIMIT_GROUPS; g++) begin : g_limit_read
    always_ff @(posedge clk) begin
      logic [COUNT_BITS-1:0] group_any;
      group_any = '0;
      for (int i = 0; i < 8; i++) begin
        group_any = group_any | ({COUNT_BITS{read_limit[8 * g + i]}} & queue_limit[8 * g + i]);
      end
      limit_word[g] <= group_any;
    end
  end

  always_comb begin
    limit_any = '0;
    for (int g = 0; g < LIMIT_GROUPS; g++) begin
      limit_any = limit_any | limit_word[g];
    end
  end

  always_ff @(posedge clk) begin
    read_value <= misc_word
                | port_word
                | {20'd0, limit_any}
                | {20'd0, depth_word};
  end

endmodule
