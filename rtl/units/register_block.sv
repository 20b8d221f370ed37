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

  // --------------------------------------------------------------------------
  // clk_reg side
  // --------------------------------------------------------------------------

  logic        request_level;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_level;
  logic [31:0] response_data;

  register_front_end u_front_end (
    .clk_reg            (clk_reg),
    .rst_reg_n          (rst_reg_n),
    .scan_enable        (scan_enable),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_acknowledge    (reg_acknowledge),
    .reg_read_data      (reg_read_data),
    .request_level      (request_level),
    .command_write      (held_write),
    .command_address    (held_address),
    .command_write_data (held_write_data),
    .acknowledge_level  (acknowledge_level),
    .response_data      (response_data)
  );

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------

  logic request_sync;

  sync_cell u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // Settling time after core reset
  // A request is taken only 15 cycles after reset. An acknowledge cut short
  // by the reset may already have been seen on clk_reg, and the request that
  // it ends needs about eight cycles to fall here, so taking it earlier would
  // repeat a finished access.
  logic [3:0] settle_count;
  logic       ready;

  assign ready = &settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!ready) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SETTLE,
    MEMORY,
    COLLECT,
    HOLD,
    RESPOND
  } access_state_t;

  access_state_t state;

  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_write_data;
  logic        withdrawn;
  logic        proceed;
  logic        capture;
  logic        region_register;
  logic        region_gate;
  logic        region_limit;
  logic        region_count;
  logic        high_word;
  logic        memory_access;
  logic        access_done;
  logic        register_write;
  logic        gate_stage_write;
  logic        limit_stage_write;
  logic        settle_last;
  logic        from_memory;
  logic        bist_hold;
  logic [31:0] register_value;
  logic [31:0] memory_value;
  logic [31:0] memory_word;
  logic        limit_done;
  logic [31:0] limit_read_high;
  logic [29:0] limit_read_low;
  logic        pick_gate;
  logic        pick_limit;
  logic        pick_count;
  logic [4:0]  pick_word_next;
  logic [4:0]  pick_word;

  // Accesses wait out a BIST run and its final cycle, so that a write held
  // through the run lands after the run has cleared ENABLE. The BIST levels
  // are taken through a local flop because they come from across the die,
  // and a write decoded in the cycle after a run starts is harmless since
  // the end of the run clears ENABLE anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
    end else begin
      bist_hold <= bist_active || bist_finished;
    end
  end

  assign proceed = !bist_hold;
  assign capture = (state == IDLE) && request_sync && ready && proceed;

  // Address regions
  assign region_register = (command_address[11:8]  == 4'h0);
  assign region_gate     = (command_address[11:10] == 2'b01);
  assign region_limit    = (command_address[11:9]  == 3'b100);
  assign region_count    = (command_address[11:9]  == 3'b101);
  assign high_word       = command_address[0];

  // Low words are staged, high words and reads go to the memory.
  assign memory_access = region_count
                      || ((region_gate || region_limit) && (high_word || !command_write));

  assign register_write    = (state == DECODE) && proceed && command_write && region_register;
  assign gate_stage_write  = (state == DECODE) && proceed && command_write && region_gate && !high_word;
  assign limit_stage_write = (state == DECODE) && proceed && command_write && region_limit && !high_word;

  // Region flags for the memory states, registered from the held address
  // so that the done select and the read multiplexer start from flops. The
  // address settles in DECODE, a cycle before the first MEMORY cycle. The
  // flags are copy_register instances, since they share inputs with the
  // word selects below.
  copy_register #(
    .WIDTH (3)
  ) u_memory_pick (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({region_gate, region_limit, region_count}),
    .data_out ({pick_gate, pick_limit, pick_count})
  );

  assign access_done = (pick_gate  && gate_access_done)
                    || (pick_limit && limit_done)
                    || (pick_count && count_access_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                <= IDLE;
      withdrawn            <= 1'b0;
      acknowledge_level    <= 1'b0;
      gate_access_request  <= 1'b0;
      limit_access_request <= 1'b0;
      count_access_request <= 1'b0;
      settle_last          <= 1'b0;
      from_memory          <= 1'b0;
    end else begin
      gate_access_request  <= 1'b0;
      limit_access_request <= 1'b0;
      count_access_request <= 1'b0;

      if (capture) begin
        withdrawn <= 1'b0;
      end else if (!request_sync) begin
        withdrawn <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          settle_last <= 1'b0;
          from_memory <= memory_access;
          if (proceed) begin
            if (memory_access) begin
              gate_access_request  <= region_gate;
              limit_access_request <= region_limit;
              count_access_request <= region_count;
              state                <= MEMORY;
            end else begin
              state <= SETTLE;
            end
          end
        end

        // Two cycles for the registered read multiplexer
        SETTLE: begin
          settle_last <= 1'b1;
          if (settle_last) begin
            state <= COLLECT;
          end
        end

        // The end of a BIST run stands in for a done that the run may have
        // swallowed, since the units return to their reset state then.
        MEMORY: begin
          if (access_done || bist_finished) begin
            state <= COLLECT;
          end
        end

        COLLECT: begin
          state <= HOLD;
        end

        // A request that fell while it was served was withdrawn by a clk_reg
        // reset and gets no acknowledge.
        HOLD: begin
          if (withdrawn || !request_sync) begin
            state <= IDLE;
          end else if (proceed) begin
            acknowledge_level <= 1'b1;
            state             <= RESPOND;
          end
        end

        RESPOND: begin
          if (!request_sync) begin
            acknowledge_level <= 1'b0;
            state             <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Command copy
  // --------------------------------------------------------------------------

  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write      <= held_write;
    command_address    <= held_address;
    command_write_data <= held_write_data;
  end

  // The register decode takes two copies of the address, loaded with the
  // command, one beside the queue limits and one beside the other
  // registers. They are copy_register instances, since their inputs are
  // those of command_address.
  logic [7:0] queue_address;
  logic [7:0] register_address;

  copy_register #(
    .WIDTH (8)
  ) u_queue_address (
    .clk      (command_clk),
    .rst_n    (rst_n),
    .data_in  (held_address[7:0]),
    .data_out (queue_address)
  );

  copy_register #(
    .WIDTH (8)
  ) u_register_address (
    .clk      (command_clk),
    .rst_n    (rst_n),
    .data_in  (held_address[7:0]),
    .data_out (register_address)
  );

  // Own copy of the queue index, because the depth multiplexer is in the
  // queue table across the die.
  always_ff @(posedge clk) begin
    depth_select <= command_address[QUEUE_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  control_registers u_control_registers (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .write_strobe  (register_write),
    .read_region   (region_register),
    .address       (register_address),
    .queue_address (queue_address),
    .write_data    (register_data),
    .read_value    (register_value),
    .time_step     (time_step),
    .aging_forced  (aging_forced),
    .bist_finished (bist_finished),
    .free_slots    (free_slots),
    .depth_value   (depth_value),
    .core_enable   (core_enable),
    .lead_ns       (lead_ns),
    .queue_limit   (queue_limit),
    .base_time     (base_time),
    .list_length   (list_length),
    .restart       (restart)
  );

  // --------------------------------------------------------------------------
  // Staging of 64-bit words
  // --------------------------------------------------------------------------

  logic        gate_stage_clk;
  logic        limit_stage_clk;
  logic [29:0] gate_stage;
  logic [29:0] limit_stage;

  clock_gate u_gate_stage_gate (
    .clk         (clk),
    .enable      (gate_stage_write),
    .test_enable (scan_enable),
    .gated_clk   (gate_stage_clk)
  );

  clock_gate u_limit_stage_gate (
    .clk         (clk),
    .enable      (limit_stage_write),
    .test_enable (scan_enable),
    .gated_clk   (limit_stage_clk)
  );

  always_ff @(posedge gate_stage_clk) begin
    gate_stage <= command_write_data[29:0];
  end

  always_ff @(posedge limit_stage_clk) begin
    limit_stage <= command_write_data[29:0];
  end

  // --------------------------------------------------------------------------
  // Memory accesses
  // --------------------------------------------------------------------------

  // Each memory and the register file take their own copy of the command,
  // a cycle after it settles, because the three memories and the register
  // file lie far apart. The units take a memory command with its request,
  // which rises a cycle after DECODE, and a register write lands a cycle
  // after its select, so the copies are in time.
  logic [7:0]  gate_data;
  logic [31:0] limit_data;
  logic [31:0] register_data;

  copy_register #(
    .WIDTH (18)
  ) u_gate_command (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({command_write, command_address[9:1], command_write_data[7:0]}),
    .data_out ({gate_access_write, gate_access_address, gate_data})
  );

  copy_register #(
    .WIDTH (41)
  ) u_limit_command (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({command_write, command_address[8:1], command_write_data}),
    .data_out ({limit_access_write, limit_access_address, limit_data})
  );

  copy_register #(
    .WIDTH (42)
  ) u_count_command (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({command_write, command_address[8:0], command_write_data}),
    .data_out ({count_access_write, count_access_select, count_access_address, count_access_write_data})
  );

  copy_register #(
    .WIDTH (32)
  ) u_register_data (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (command_write_data),
    .data_out (register_data)
  );

  // Bits outside the listed fields are written as 0.
  assign gate_access_write_data  = {8'd0, gate_data, 2'd0, gate_stage};
  assign limit_access_write_data = {limit_data, 2'd0, limit_stage};

  // Limit read capture
  // Limit read data comes straight from the macro's capture flop across the
  // die, so it is registered here and its done is delayed to match.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_done <= 1'b0;
    end else begin
      limit_done <= limit_access_done;
    end
  end

  always_ff @(posedge clk) begin
    limit_read_high <= limit_access_read_data[63:32];
    limit_read_low  <= limit_access_read_data[29:0];
  end

  // The read data of the three memories lie far apart, so each word of the
  // multiplexer has its own copy of its select, beside that word.
  assign pick_word_next = {region_count,
                           region_limit && !high_word,
                           region_limit && high_word,
                           region_gate && !high_word,
                           region_gate && high_word};

  for (genvar w = 0; w < 5; w++) begin : g_pick_word
    copy_register #(
      .WIDTH (1)
    ) u_pick_word (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (pick_word_next[w]),
      .data_out (pick_word[w])
    );
  end

  assign memory_value = ({32{pick_word[0]}} & {24'd0, gate_access_read_data[39:32]})
                      | ({32{pick_word[1]}} & {2'd0, gate_access_read_data[29:0]})
                      | ({32{pick_word[2]}} & limit_read_high)
                      | ({32{pick_word[3]}} & {2'd0, limit_read_low})
                      | ({32{pick_word[4]}} & count_access_read_data);

  // Memory read data is valid only in the cycle of its done.
  logic memory_clk;

  clock_gate u_memory_word_gate (
    .clk         (clk),
    .enable      ((state == MEMORY) && access_done),
    .test_enable (scan_enable),
    .gated_clk   (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    memory_word <= memory_value;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Held until the acknowledge has fallen, so clk_reg samples it stable.
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (state == COLLECT),
    .test_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= from_memory ? memory_word : register_value;
  end

endmodule
