// ----------------------------------------------------------------------------
// queue_table.sv   Linked queue lists, frame counts and refills
// ----------------------------------------------------------------------------

module queue_table
  import yoakum_qm_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_enable,
  input  logic                                        clear,
  input  logic [QUEUE_GROUPS-1:0]                     group_clear,

  // Head taken by a decision, also one bit per queue. The grant marks a
  // possible decision three cycles ahead.
  input  logic                                        grant_pending,
  input  logic                                        take_valid,
  input  logic [QUEUE_BITS-1:0]                       take_queue,
  input  logic [QUEUES-1:0]                           take_select,

  // Queue-limit check and accept of an incoming frame
  input  logic [QUEUE_BITS-1:0]                       check_queue,
  output logic [COUNT_BITS-1:0]                       check_count,
  input  logic                                        accept_valid,

  // Commit of the held descriptor
  input  logic [QUEUE_BITS-1:0]                       commit_queue,
  input  logic [SLOT_BITS-1:0]                        commit_slot,
  input  logic [1:0]                                  commit_bank,
  input  logic                                        slot_ready,
  input  logic                                        sweep_busy,
  input  logic [1:0]                                  sweep_bank,
  input  logic [QUEUES-1:0][$clog2(HEAD_DEPTH+1)-1:0] head_count,
  output logic                                        bypass_ready,
  output logic                                        commit_bypass,
  output logic                                        commit_store,
  output logic                                        link_valid,
  output logic [SLOT_BITS-1:0]                        link_slot,

  // Refills
  output logic [BANKS-1:0]                            refill_bank,
  output logic [ROW_BITS-1:0]                         refill_row,
  output logic                                        arriving_valid,
  output logic [QUEUE_BITS-1:0]                       arriving_queue,
  output logic [1:0]                                  arriving_bank,
  output logic                                        release_valid,
  output logic [SLOT_BITS-1:0]                        release_slot,
  input  logic [BANKS-1:0][15:0]                      link_read_data,

  output logic [QUEUES-1:0][COUNT_BITS-1:0]           queue_count
);

  localparam int HEAD_COUNT_BITS = $clog2(HEAD_DEPTH + 1);
  localparam int STAGES          = 4;

  // Per-queue lists in the banks
  logic [QUEUES-1:0][SLOT_BITS-1:0]       list_head;
  logic [QUEUES-1:0][SLOT_BITS-1:0]       list_tail;
  logic [QUEUES-1:0]                      list_filled;
  logic [QUEUES-1:0]                      list_single;

  // Refills in flight. Stage 3 has the words in the bank capture flops and
  // stage 4 is the head_store fill register.
  logic [STAGES-1:0]                      stage_valid;
  logic [STAGES-1:0][QUEUE_BITS-1:0]      stage_queue;
  logic [STAGES-2:0][SLOT_BITS-1:0]       stage_slot;
  logic [STAGES-3:0]                      stage_last;

  // Commit decision, from the lookup registered a cycle ahead
  logic [1:0]                             accepted;
  logic                                   commit_request;
  logic [QUEUE_BITS-1:0]                  lookup_next;
  logic [QUEUE_BITS-1:0]                  lookup_queue;
  logic [QUEUES-1:0]                      lookup_select;
  logic [SLOT_BITS-1:0]                   lookup_tail;
  logic                                   lookup_filled;
  logic                                   lookup_single;
  logic [HEAD_COUNT_BITS-1:0]             lookup_heads;
  logic                                   lookup_take;
  logic                                   lookup_fill;
  logic                                   lookup_commit;
  logic                                   lookup_bypass;
  logic                                   lookup_landing;
  logic                                   bypassed;
  logic [QUEUE_BITS-1:0]                  bypassed_queue;
  logic                                   next_filled;
  logic                                   next_in_flight;
  logic [HEAD_COUNT_BITS:0]               next_heads;
  logic                                   target_filled;
  logic [SLOT_BITS-1:0]                   target_tail;
  logic                                   bypass_open;
  logic [2:0]                             grant_stage;
  logic                                   decision_slot;
  logic                                   store_open;
  logic                                   landing_commit;
  logic                                   last_taken;
  logic                                   refill_valid;
  logic [SLOT_BITS-1:0]                   refill_slot;
  logic [SLOT_BITS-1:0]                   taken_head;
  logic [BANKS-1:0]                       taken_bank;
  logic                                   taken_filled;

  // Head updates
  logic                                   returning_next;
  logic [QUEUES-1:0]                      head_return;
  logic [QUEUE_GROUPS-1:0]                group_store;
  logic [QUEUE_GROUPS-1:0][SLOT_BITS-1:0] head_update;
  logic [QUEUE_GROUPS-1:0][SLOT_BITS-1:0] head_next;

  // Count updates, from the take registered once
  logic                                   counted_valid;
  logic [QUEUES-1:0]                      counted_select;
  logic [COUNT_BITS-1:0]                  counted_count;
  logic                                   counted_bump;
  logic [COUNT_BITS-1:0]                  taken_count;
  logic                                   accept_waiting;
  logic                                   accepting;
  logic                                   cancel;
  logic                                   take_applied;
  logic                                   accept_applied;
  logic [COUNT_BITS-1:0]                  take_count;
  logic [COUNT_BITS-1:0]                  accept_count;
  logic [COUNT_BITS-1:0]                  count_update;

  // One-hot selects
  logic [QUEUES-1:0]                      commit_select;
  logic [QUEUES-1:0]                      check_select;

  assign commit_select = QUEUES'(1) << commit_queue;

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------

  // The state of the commit queue is looked up a cycle ahead and brought
  // up to date with this cycle's events, so that the commit decision and
  // the clock-gate enables behind it start from flops. The lookup follows
  // the held descriptor, which loads two cycles after its accept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
    end else if (clear) begin
      accepted <= '0;
    end else begin
      accepted <= {accepted[0], accept_valid};
    end
  end

  // The held descriptor's request is followed here from the same accepts
  // and commits as in the enqueue unit, so that the commit starts from a
  // flop beside this table instead of one on the west edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
    end else if (clear) begin
      commit_request <= 1'b0;
    end else if (accepted[1]) begin
      commit_request <= 1'b1;
    end else if (commit_bypass || commit_store) begin
      commit_request <= 1'b0;
    end
  end

  // The lookup queue is the held descriptor's queue, or the checked one in
  // the cycle before it loads. It is registered, with a one-hot copy that
  // drives the 64-way AND-OR selects.
  assign lookup_next = ((accepted[0] && !clear) || accepted[1]) ? check_queue : commit_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_queue  <= '0;
      lookup_select <= QUEUES'(1);
    end else begin
      lookup_queue  <= lookup_next;
      lookup_select <= QUEUES'(1) << lookup_next;
    end
  end

  always_comb begin
    lookup_tail   = '0;
    lookup_filled = 1'b0;
    lookup_single = 1'b0;
    lookup_heads  = '0;
    for (int q = 0; q < QUEUES; q++) begin
      lookup_tail   = lookup_tail | ({SLOT_BITS{lookup_select[q]}} & list_tail[q]);
      lookup_filled = lookup_filled | (lookup_select[q] & list_filled[q]);
      lookup_single = lookup_single | (lookup_select[q] & list_single[q]);
      lookup_heads  = lookup_heads | ({HEAD_COUNT_BITS{lookup_select[q]}} & head_count[q]);
    end
  end

  assign lookup_take    = take_valid && take_queue == lookup_queue;
  assign lookup_commit  = commit_store && commit_queue == lookup_queue;
  assign lookup_bypass  = commit_bypass && commit_queue == lookup_queue;
  assign lookup_landing = stage_valid[STAGES-1] && stage_queue[STAGES-1] == lookup_queue;
  assign lookup_fill    = lookup_landing || (bypassed && bypassed_queue == lookup_queue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypassed <= 1'b0;
    end else begin
      bypassed <= commit_bypass;
    end
  end

  // A bypass still in the head_store fill register counts as a head, so
  // that two bypasses in a row cannot overfill the queue's entries.
  assign next_filled    = (lookup_filled && !(lookup_take && lookup_single)) || lookup_commit;
  assign next_heads     = (HEAD_COUNT_BITS + 1)'(lookup_heads)
                          - (HEAD_COUNT_BITS + 1)'(lookup_take)
                          + (HEAD_COUNT_BITS + 1)'(lookup_fill)
                          + (HEAD_COUNT_BITS + 1)'(lookup_bypass);
  assign next_in_flight = (lookup_take && lookup_filled)
                          || (stage_valid[0] && stage_queue[0] == lookup_queue)
                          || (stage_valid[1] && stage_queue[1] == lookup_queue)
                          || (stage_valid[2] && stage_queue[2] == lookup_queue);

  // A frame goes straight to head_store only behind frames that are all
  // there already. Otherwise it joins the list, or starts a new one when
  // a refill has just taken the last frame of the list.
  always_ff @(posedge clk) begin
    bypassed_queue <= commit_queue;
    target_filled  <= next_filled;
    target_tail    <= lookup_commit ? commit_slot : lookup_tail;
    bypass_open    <= !next_filled && !next_in_flight
                      && next_heads < (HEAD_COUNT_BITS + 1)'(HEAD_DEPTH);
  end

  // The commit sees the landing through its own copy of stage 3, kept apart
  // from the widely loaded stage flop by copy_register.
  copy_register u_landing_commit (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (stage_valid[1] && !clear),
    .data_out (landing_commit)
  );

  // The checker's stages are followed from its grant, so that every
  // decision cycle is known from a local flop. Clears are not followed,
  // which can only mark a cycle that has no decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_stage <= '0;
    end else begin
      grant_stage <= {grant_stage[1:0], grant_pending};
    end
  end

  assign decision_slot = grant_stage[2];

  // No bank write in a decision cycle: the refill owns the bank, and a
  // refill that takes the last frame must not have its link written. None
  // in a landing cycle either, so that the list heads share one update bus.
  assign store_open = !bypass_open && slot_ready && !decision_slot && !landing_commit
                      && !(sweep_busy && sweep_bank == commit_bank);

  assign bypass_ready  = commit_request && bypass_open && !landing_commit;
  assign commit_bypass = bypass_ready && !clear;
  assign commit_store  = commit_request && !clear && store_open;
  assign link_valid    = commit_store && target_filled;
  assign link_slot     = target_tail;

  // --------------------------------------------------------------------------
  // Refill
  // --------------------------------------------------------------------------

  // Taken list through the decision's one-hot take select. The bank of
  // the refill read is selected already decoded, so that the bank enables
  // wait for the take select and one OR tree only.
  always_comb begin
    taken_head   = '0;
    taken_bank   = '0;
    taken_filled = 1'b0;
    last_taken   = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      taken_head   = taken_head | ({SLOT_BITS{take_select[q]}} & list_head[q]);
      taken_bank   = taken_bank | ({BANKS{take_select[q] && list_filled[q]}}
                                   & (BANKS'(1) << list_head[q][1:0]));
      taken_filled = taken_filled | (take_select[q] & list_filled[q]);
      last_taken   = last_taken | (take_select[q] & list_single[q]);
    end
  end

  assign refill_valid  = take_valid && !clear && taken_filled;
  assign refill_bank   = clear ? '0 : taken_bank;
  assign refill_slot   = taken_head;
  assign refill_row    = taken_head[SLOT_BITS-1:2];

  assign arriving_valid = stage_valid[1] && !clear;
  assign arriving_queue = stage_queue[1];
  assign arriving_bank  = stage_slot[1][1:0];
  assign release_valid = stage_valid[2];
  assign release_slot  = stage_slot[2];
  assign returning_next = stage_valid[1] && !stage_last[1] && !clear;

  // The landing queue's head enable is decoded a cycle early, one flop per
  // queue, so no decoder sits between the stage flops and the clock gates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_return <= '0;
    end else if (returning_next) begin
      head_return <= QUEUES'(1) << stage_queue[1];
    end else begin
      head_return <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], refill_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_queue <= {stage_queue[STAGES-2:0], take_queue};
    stage_slot  <= {stage_slot[STAGES-3:0], refill_slot};
    stage_last  <= {stage_last[STAGES-4:0], last_taken};
  end

  // --------------------------------------------------------------------------
  // Lists
  // --------------------------------------------------------------------------

  // Each group of 8 queues has its own head update multiplexer and its own
  // copies of the landing controls. The copies are deliberate and are kept
  // apart by copy_register, because one shared update bus would fan out to
  // all 704 head flops.
  for (genvar group = 0; group < QUEUE_GROUPS; group++) begin : g_group

    logic       group_returning;
    logic [1:0] group_bank;

    copy_register #(
      .WIDTH (3)
    ) u_landing_copy (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  ({returning_next, stage_slot[1][1:0]}),
      .data_out ({group_returning, group_bank})
    );

    assign head_next[group]   = link_read_data[group_bank][SLOT_BITS-1:0];
    assign head_update[group] = group_returning ? head_next[group] : commit_slot;
    assign group_store[group] = commit_request && !group_clear[group] && store_open;

  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue

    localparam int GROUP = queue / 8;

    logic                 committed;
    logic                 started;
    logic                 head_enable;
    logic                 head_clock;
    logic                 tail_clock;
    logic                 filled;
    logic                 single;
    logic [SLOT_BITS-1:0] head_slot;
    logic [SLOT_BITS-1:0] tail_slot;

    assign committed   = group_store[GROUP] && commit_select[queue];
    assign started     = committed && !filled;
    assign head_enable = started || head_return[queue];

    // A refill that takes the last frame empties the list at once
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filled <= 1'b0;
      end else if (group_clear[GROUP]) begin
        filled <= 1'b0;
      end else if (committed) begin
        filled <= 1'b1;
      end else if (take_select[queue] && single) begin
        filled <= 1'b0;
      end
    end

    // One frame left in the list, so that a take knows without comparing
    // head and tail through the 64-way select. A commit never meets a head
    // return, because both use the landing cycle's update bus.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        single <= 1'b0;
      end else if (committed) begin
        single <= !filled;
      end else if (head_return[queue]) begin
        single <= head_next[GROUP] == tail_slot;
      end
    end

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_enable),
      .test_enable (scan_enable),
      .gated_clk   (head_clock)
    );

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (committed),
      .test_enable (scan_enable),
      .gated_clk   (tail_clock)
    );

    always_ff @(posedge head_clock) begin
      head_slot <= head_update[GROUP];
    end

    always_ff @(posedge tail_clock) begin
      tail_slot <= commit_slot;
    end

    assign list_filled[queue] = filled;
    assign list_single[queue] = single;
    assign list_head[queue]   = head_slot;
    assign list_tail[queue]   = tail_slot;

  end

  // --------------------------------------------------------------------------
  // Frame counts
  // --------------------------------------------------------------------------

  // Frames of a queue in head_store, in flight and in the banks, for the
  // queue limit and QUEUE_DEPTH. One count changes per cycle. An accept
  // that meets a take of another queue waits one cycle, and one that meets
  // a take of its own queue cancels with it.
  // A take reaches the counts one cycle late, which keeps the checker's
  // take flops off the count update bus. A count is then at most one high
  // for a cycle, as in a race with the decision. The taken queue's count
  // is selected in the take cycle and registered, which relies on takes
  // being four cycles apart. An accept of the same queue applied in that
  // cycle is made up for when the take is applied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_valid  <= 1'b0;
      counted_select <= '0;
      counted_bump   <= 1'b0;
    end else if (clear) begin
      counted_valid  <= 1'b0;
      counted_select <= '0;
      counted_bump   <= 1'b0;
    end else begin
      counted_valid  <= take_valid;
      counted_select <= take_select;
      counted_bump   <= accept_applied && (take_select & check_select) != '0;
    end
  end

  always_ff @(posedge clk) begin
    counted_count <= taken_count;
  end

  assign check_count    = queue_count[check_queue];
  assign accepting      = accept_valid || accept_waiting;
  assign cancel         = accepting && (counted_select & check_select) != '0;
  assign take_applied   = counted_valid && !cancel;
  assign accept_applied = accepting && !counted_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_waiting <= 1'b0;
    end else begin
      accept_waiting <= take_applied && accepting && !clear;
    end
  end

  // The checked queue stays put from the input register until the next
  // transfer, so its one-hot select can be registered and still be in time
  // for the accept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_select <= '0;
    end else begin
      check_select <= QUEUES'(1) << check_queue;
    end
  end

  // Old counts through the one-hot selects
  always_comb begin
    taken_count  = '0;
    accept_count = '0;
    for (int q = 0; q < QUEUES; q++) begin
      taken_count  = taken_count | ({COUNT_BITS{take_select[q]}} & queue_count[q]);
      accept_count = accept_count | ({COUNT_BITS{check_select[q]}} & queue_count[q]);
    end
  end

  assign take_count = counted_bump ? counted_count : counted_count - 1'b1;

  // A clear goes through the shared update bus rather than into every
  // count, to keep its fanout small.
  always_comb begin
    if (clear) begin
      count_update = '0;
    end else if (counted_valid) begin
      count_update = take_count;
    end else begin
      count_update = accept_count + 1'b1;
    end
  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_count

    logic                  count_enable;
    logic                  count_clock;
    logic [COUNT_BITS-1:0] count;

    localparam int GROUP = queue / 8;

    assign count_enable = (counted_select[queue] && !cancel)
                          || (accept_applied && check_select[queue])
                          || group_clear[GROUP];

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_enable),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count_update;
      end
    end

    assign queue_count[queue] = count;

  end

endmodule
