// ----------------------------------------------------------------------------
// enqueue.sv   Descriptor intake, deadline and queue-limit discard
// ----------------------------------------------------------------------------

module enqueue
  import yoakum_qm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,
  input  logic                              core_enable,
  input  logic                              aging_forced,

  // Enqueue pins
  input  logic                              enq_valid,
  output logic                              enq_ready,
  input  logic [HANDLE_BITS-1:0]            enq_handle,
  input  logic [LENGTH_BITS-1:0]            enq_length,
  input  logic [TIME_BITS-1:0]              enq_timestamp,
  input  logic [STREAM_BITS-1:0]            enq_stream,
  input  logic [QUEUE_BITS-1:0]             enq_queue,

  // Queue limit check
  input  logic [QUEUES-1:0][COUNT_BITS-1:0] queue_limit,
  input  logic [QUEUES-1:0][COUNT_BITS-1:0] queue_count,
  output logic [QUEUE_BITS-1:0]             check_queue,

  // Outcome of each frame
  output logic                              accept_valid,
  output logic                              discard_valid,
  output logic [HANDLE_BITS-1:0]            discard_handle,
  output logic [STREAM_BITS-1:0]            discard_stream,

  // Handle-return reservation and free slots
  input  logic                              enqueue_room,
  output logic                              claim,
  input  logic [2:0]                        slot_count,

  // Held descriptor
  output logic                              commit_pending,
  output logic [QUEUE_BITS-1:0]             commit_queue,
  output logic [63:0]                       commit_word,
  input  logic                              commit_done,

  // Register access to the residence limits
  input  logic                              limit_access_request,
  input  logic                              limit_access_write,
  input  logic [STREAM_BITS-1:0]            limit_access_address,
  input  logic [63:0]                       limit_access_write_data,
  output logic                              limit_access_done,
  output logic [63:0]                       limit_access_read_data,

  // Residence limit memory
  output logic                              limit_enable,
  output logic                              limit_write,
  output logic [STREAM_BITS-1:0]            limit_address,
  output logic [63:0]                       limit_write_data,
  input  logic [63:0]                       limit_read_data
);

  localparam int LIMIT_BITS = 30;

  // Input register
  logic                     transfer;
  logic                     input_valid;
  logic [HANDLE_BITS-1:0]   input_handle;
  logic [LENGTH_BITS-1:0]   input_length;
  logic [TIME_BITS-1:0]     input_timestamp;
  logic [STREAM_BITS-1:0]   input_stream;
  logic [QUEUE_BITS-1:0]    input_queue;
  logic [QUEUE_GROUPS-1:0]  input_group;
  logic [7:0]               input_member;

  // Queue check and limit read
  logic                     check_valid;
  logic [QUEUES-1:0]        queue_full;
  logic                     over_limit;
  logic [1:0]               wait_valid;
  descriptor_t              held;

  // Deadline sum
  logic [TIME_BITS-2:0]     limit_value;
  logic [8:0]               first_sum;
  logic [8:0]               second_if_clear;
  logic [8:0]               second_if_set;
  logic [8:0]               third_if_clear;
  logic [8:0]               third_if_set;
  logic [7:0]               top_if_clear;
  logic [7:0]               top_if_set;
  logic [8:0]               second_sum;
  logic [8:0]               third_sum;
  logic [7:0]               top_sum;
  logic [TIME_BITS-1:0]     deadline;

  // Ready
  logic                     enabled;
  logic [1:0]               cooldown;
  logic [1:0]               in_flight;
  logic                     claim_next;
  logic                     claim_kept;
  logic                     ready_kept;

  // Register access
  logic                     access_pending;
  logic                     access_write;
  logic [STREAM_BITS-1:0]   access_address;
  logic [63:0]              access_data;
  logic                     access_issue;
  logic [2:0]               access_stage;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  assign transfer = enq_valid && enq_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (clear) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  // The register loads in every cycle in which enq_ready is high, so that
  // enq_valid drives only the few flops that track the transfer. It holds
  // from the transfer until enq_ready rises again, at least three cycles.
  always_ff @(posedge clk) begin
    if (enq_ready) begin
      input_handle    <= enq_handle;
      input_length    <= enq_length;
      input_timestamp <= enq_timestamp;
      input_stream    <= enq_stream;
      input_queue     <= enq_queue;
    end
  end

  // The one-hot selects of the queue-limit check are needed only in the
  // cycle after the transfer, so they load in every cycle.
  always_ff @(posedge clk) begin
    input_group  <= QUEUE_GROUPS'(1) << enq_queue[5:3];
    input_member <= 8'(1) << enq_queue[2:0];
  end

  // --------------------------------------------------------------------------
  // Queue check
  // --------------------------------------------------------------------------

  // Every queue is compared with its limit in every cycle, and the frame's
  // flag is picked from these registered flags. The flags taken are those
  // of the transfer cycle, so the count includes every accept of the frames
  // before and no take from the transfer edge on. Picking words of count
  // and limit instead would spread the queue number's fanout over the whole
  // count and limit area.
  assign check_queue = input_queue;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_full[q] <= queue_count[q] >= queue_limit[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (clear) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= input_valid;
    end
  end

  // The flag is picked through one-hot group and member selects, each of
  // which drives eight gates.
  always_ff @(posedge clk) begin
    logic full_any;
    full_any = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      full_any = full_any | (input_group[q / 8] && input_member[q % 8] && queue_full[q]);
    end
    if (input_valid) begin
      over_limit <= full_any;
    end
  end

  assign accept_valid   = check_valid && !over_limit;
  assign discard_valid  = check_valid && over_limit;
  assign discard_handle = input_handle;
  assign discard_stream = input_stream;

  // Accepted frames wait for their limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= '0;
    end else if (clear) begin
      wait_valid <= '0;
    end else begin
      wait_valid <= {wait_valid[0], accept_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Held descriptor
  // --------------------------------------------------------------------------

  // The limit comes from the capture flops across the die in the cycle of
  // the load. Bits 7:0 are added directly and bits 30:8 in slices for both
  // carries in, each picked by the carry from below, so that no ripple is
  // longer than a byte. Bit 31 of the limit is zero.
  assign limit_value = (TIME_BITS - 1)'(limit_read_data[LIMIT_BITS-1:0]);
  assign first_sum   = 9'(input_timestamp[7:0]) + 9'(limit_value[7:0]);

  add_block #(
    .WIDTH (8)
  ) u_second_add (
    .left         (input_timestamp[15:8]),
    .right        (limit_value[15:8]),
    .sum_if_clear (second_if_clear),
    .sum_if_set   (second_if_set)
  );

  add_block #(
    .WIDTH (8)
  ) u_third_add (
    .left         (input_timestamp[23:16]),
    .right        (limit_value[23:16]),
    .sum_if_clear (third_if_clear),
    .sum_if_set   (third_if_set)
  );

  add_block #(
    .WIDTH (7)
  ) u_top_add (
    .left         (input_timestamp[30:24]),
    .right        (limit_value[30:24]),
    .sum_if_clear (top_if_clear),
    .sum_if_set   (top_if_set)
  );

  assign second_sum = first_sum[8] ? second_if_set : second_if_clear;
  assign third_sum  = second_sum[8] ? third_if_set : third_if_clear;
  assign top_sum    = third_sum[8] ? top_if_set : top_if_clear;
  assign deadline   = {input_timestamp[31] ^ top_sum[7], top_sum[6:0], third_sum[7:0], second_sum[7:0],
                       first_sum[7:0]};

  // The next frame loads four cycles after this one at the earliest, and a
  // commit waits at most three cycles, so the register is free in time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (clear) begin
      commit_pending <= 1'b0;
    end else if (wait_valid[1]) begin
      commit_pending <= 1'b1;
    end else if (commit_done) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_valid[1]) begin
      held.expired  <= 1'b0;
      held.deadline <= deadline;
      held.stream   <= input_stream;
      held.length   <= input_length;
      held.handle   <= input_handle;
      commit_queue  <= input_queue;
    end
  end

  // Frames accepted during a forced pass start out expired
  assign commit_word = {held.expired || aging_forced, held[62:0]};

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  assign enabled   = core_enable && !aging_forced && !clear;
  assign in_flight = 2'(input_valid || check_valid) + 2'(wait_valid != '0) + 2'(commit_pending);

  // The claim on a handle-return entry is held from one frame to the next
  // and given up only by a discard or when intake stops.
  always_comb begin
    if (clear) begin
      claim_kept = 1'b0;
    end else if (claim) begin
      claim_kept = !discard_valid && (enabled || input_valid || check_valid);
    end else begin
      claim_kept = enabled && enqueue_room;
    end
  end

  assign claim_next = claim_kept || (claim && !clear && !discard_valid && transfer);

  // Low for three cycles after each transfer. A prefetched slot is set
  // aside for each frame still in the pipeline, in case it goes to the banks.
  // The late enq_valid enters only at the last gate, so the flop can sit
  // by the pin while the rest is worked out across the die.
  assign ready_kept = enabled && claim_kept && cooldown <= 2'd1 && slot_count > 3'(in_flight);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim     <= 1'b0;
      enq_ready <= 1'b0;
      cooldown  <= '0;
    end else begin
      claim     <= claim_next;
      enq_ready <= ready_kept && !transfer;
      if (transfer) begin
        cooldown <= 2'd3;
      end else if (cooldown != '0) begin
        cooldown <= cooldown - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Residence limit memory
  // --------------------------------------------------------------------------

  // A register access takes the port in any cycle but the frame's own
  // read. The frame's limit is used before a later read reaches the pins.
  assign access_issue = access_pending && !input_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_stage   <= '0;
      limit_enable   <= 1'b0;
      limit_write    <= 1'b0;
    end else begin
      if (limit_access_request) begin
        access_pending <= 1'b1;
      end else if (access_issue) begin
        access_pending <= 1'b0;
      end
      access_stage <= {access_stage[1:0], access_issue};
      limit_enable <= input_valid || access_issue;
      limit_write  <= !input_valid && access_issue && access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (limit_access_request) begin
      access_write   <= limit_access_write;
      access_address <= limit_access_address;
      access_data    <= limit_access_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      limit_address <= input_stream;
    end else if (access_issue) begin
      limit_address <= access_address;
    end
  end

  // The write data follows the pending access, so that the frame's read
  // does not gate its 64 enables. The macro takes it only with a write.
  always_ff @(posedge clk) begin
    if (access_pending) begin
      limit_write_data <= access_data;
    end
  end

  assign limit_access_done      = access_stage[2];
  assign limit_access_read_data = limit_read_data;

endmodule
