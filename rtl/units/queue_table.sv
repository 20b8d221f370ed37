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

  // Head taken by a decision
  input  logic                                        take_valid,
  input  logic [QUEUE_BITS-1:0]                       take_queue,

  // Queue-limit check and accept of an incoming frame
  input  logic [QUEUE_BITS-1:0]                       check_queue,
  output logic [COUNT_BITS-1:0]                       check_count,
  input  logic                                        accept_valid,

  // Commit of the held descriptor
  input  logic                                        commit_request,
  input  logic [QUEUE_BITS-1:0]                       commit_queue,
  input  logic [SLOT_BITS-1:0]                        commit_slot,
  input  logic                                        slot_ready,
  input  logic                                        sweep_busy,
  input  logic [1:0]                                  sweep_bank,
  input  logic [QUEUES-1:0][$clog2(HEAD_DEPTH+1)-1:0] head_count,
  output logic                                        commit_bypass,
  output logic                                        commit_store,
  output logic                                        link_valid,
  output logic [SLOT_BITS-1:0]                        link_slot,

  // Refills
  output logic                                        refill_valid,
  output logic [SLOT_BITS-1:0]                        refill_slot,
  output logic                                        landing_valid,
  output logic [QUEUE_BITS-1:0]                       landing_queue,
  output logic [1:0]                                  landing_bank,
  output logic                                        release_valid,
  output logic [SLOT_BITS-1:0]                        release_slot,
  input  logic [BANKS-1:0][15:0]                      link_read_data,

  output logic [QUEUES-1:0][COUNT_BITS-1:0]           queue_count
);

  localparam int HEAD_COUNT_BITS = $clog2(HEAD_DEPTH + 1);
  localparam int STAGES          = 4;

  // Per-queue lists in the banks
  logic [QUEUES-1:0][SLOT_BITS-1:0]  list_head;
  logic [QUEUES-1:0][SLOT_BITS-1:0]  list_tail;
  logic [QUEUES-1:0]                 list_filled;

  // Refills in flight. Stage 3 has the words in the bank capture flops and
  // stage 4 is the head_store fill register.
  logic [STAGES-1:0]                 stage_valid;
  logic [STAGES-1:0][QUEUE_BITS-1:0] stage_queue;
  logic [STAGES-2:0][SLOT_BITS-1:0]  stage_slot;
  logic [STAGES-2:0]                 stage_last;

  // Commit decision, from the lookup registered a cycle ahead
  logic [2:0]                        accepted;
  logic [QUEUE_BITS-1:0]             lookup_queue;
  logic                              lookup_take;
  logic                              lookup_fill;
  logic                              lookup_commit;
  logic                              lookup_bypass;
  logic                              lookup_landing;
  logic                              bypassed;
  logic [QUEUE_BITS-1:0]             bypassed_queue;
  logic                              target_filled;
  logic                              target_in_flight;
  logic [HEAD_COUNT_BITS:0]          target_heads;
  logic [SLOT_BITS-1:0]              target_tail;
  logic                              bypass_open;
  logic                              store_open;
  logic                              returning;
  logic                              last_taken;

  // Shared update buses
  logic [SLOT_BITS-1:0]              head_update;
  logic                              accept_waiting;
  logic                              accepting;
  logic                              cancel;
  logic                              take_applied;
  logic                              accept_applied;
  logic [QUEUE_BITS-1:0]             count_queue;
  logic [COUNT_BITS-1:0]             count_update;

  // One-hot selects
  logic [QUEUES-1:0]                 take_select;
  logic [QUEUES-1:0]                 commit_select;
  logic [QUEUES-1:0]                 landing_select;
  logic [QUEUES-1:0]                 count_select;

  assign take_select    = QUEUES'(1) << take_queue;
  assign commit_select  = QUEUES'(1) << commit_queue;
  assign landing_select = QUEUES'(1) << landing_queue;
  assign count_select   = QUEUES'(1) << count_queue;

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------

  // The state of the commit queue is looked up a cycle ahead and brought
  // up to date with this cycle's events, so that the commit decision and
  // the clock-gate enables behind it start from flops. The lookup follows
  // the held descriptor, which loads three cycles after its accept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
    end else if (clear) begin
      accepted <= '0;
    end else begin
      accepted <= {accepted[1:0], accept_valid};
    end
  end

  assign lookup_queue   = accepted[2] ? check_queue : commit_queue;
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
  always_ff @(posedge clk) begin
    bypassed_queue   <= commit_queue;
    target_filled    <= (list_filled[lookup_queue] && !(lookup_take && refill_valid && last_taken))
                        || lookup_commit;
    target_tail      <= lookup_commit ? commit_slot : list_tail[lookup_queue];
    target_heads     <= (HEAD_COUNT_BITS + 1)'(head_count[lookup_queue])
                        - (HEAD_COUNT_BITS + 1)'(lookup_take)
                        + (HEAD_COUNT_BITS + 1)'(lookup_fill)
                        + (HEAD_COUNT_BITS + 1)'(lookup_bypass);
    target_in_flight <= (lookup_take && refill_valid)
                        || (stage_valid[0] && stage_queue[0] == lookup_queue)
                        || (stage_valid[1] && stage_queue[1] == lookup_queue)
                        || (stage_valid[2] && stage_queue[2] == lookup_queue);
  end

  // A frame goes straight to head_store only behind frames that are all
  // there already. Otherwise it joins the list, or starts a new one when
  // a refill has just taken the last frame of the list.
  assign bypass_open = !target_filled && !target_in_flight
                       && target_heads < (HEAD_COUNT_BITS + 1)'(HEAD_DEPTH);

  // No bank write in a take cycle: the refill owns the bank, and a refill
  // that takes the last frame must not have its link written. None in a
  // landing cycle either, so that the list heads share one update bus.
  assign store_open = !bypass_open && slot_ready && !take_valid && !landing_valid
                      && !(sweep_busy && sweep_bank == commit_slot[1:0]);

  assign commit_bypass = commit_request && !clear && bypass_open && !landing_valid;
  assign commit_store  = commit_request && !clear && store_open;
  assign link_valid    = commit_store && target_filled;
  assign link_slot     = target_tail;

  // --------------------------------------------------------------------------
  // Refill
  // --------------------------------------------------------------------------

  assign refill_valid  = take_valid && !clear && list_filled[take_queue];
  assign refill_slot   = list_head[take_queue];
  assign last_taken    = list_head[take_queue] == list_tail[take_queue];

  assign landing_valid = stage_valid[2];
  assign landing_queue = stage_queue[2];
  assign landing_bank  = stage_slot[2][1:0];
  assign release_valid = stage_valid[2];
  assign release_slot  = stage_slot[2];
  assign returning     = landing_valid && !stage_last[2];
  assign head_update   = returning ? link_read_data[landing_bank][SLOT_BITS-1:0] : commit_slot;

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
    stage_last  <= {stage_last[STAGES-3:0], last_taken};
  end

  // --------------------------------------------------------------------------
  // Lists
  // --------------------------------------------------------------------------

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue

    logic                 committed;
    logic                 started;
    logic                 head_enable;
    logic                 head_clock;
    logic                 tail_clock;
    logic                 filled;
    logic [SLOT_BITS-1:0] head_slot;
    logic [SLOT_BITS-1:0] tail_slot;

    assign committed   = commit_store && commit_select[queue];
    assign started     = committed && !filled;
    assign head_enable = started || (returning && landing_select[queue]);

    // A refill that takes the last frame empties the list at once
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filled <= 1'b0;
      end else if (clear) begin
        filled <= 1'b0;
      end else if (committed) begin
        filled <= 1'b1;
      end else if (refill_valid && take_select[queue] && last_taken) begin
        filled <= 1'b0;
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
      head_slot <= head_update;
    end

    always_ff @(posedge tail_clock) begin
      tail_slot <= commit_slot;
    end

    assign list_filled[queue] = filled;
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
  assign check_count    = queue_count[check_queue];
  assign accepting      = accept_valid || accept_waiting;
  assign cancel         = accepting && take_valid && take_queue == check_queue;
  assign take_applied   = take_valid && !cancel;
  assign accept_applied = accepting && !take_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_waiting <= 1'b0;
    end else begin
      accept_waiting <= take_applied && accepting && !clear;
    end
  end

  assign count_queue  = take_valid ? take_queue : check_queue;
  assign count_update = take_valid ? queue_count[take_queue] - 1'b1 : check_count + 1'b1;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_count

    logic                  count_enable;
    logic                  count_clock;
    logic [COUNT_BITS-1:0] count;

    assign count_enable = ((take_applied || accept_applied) && count_select[queue]) || clear;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_enable),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= '0;
      end else begin
        count <= count_update;
      end
    end

    assign queue_count[queue] = count;

  end

endmodule
