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

  localparam int HEAD_COUNT_BITS = $clog2(HEAD_DEPTH + 1);

  // BIST destroys the queues, so everything stops while it runs and
  // starts again from the reset state.
  logic                                    flush_request;
  logic                                    flush_aging;
  logic                                    flush_enqueue;
  logic                                    flush_queues;
  logic                                    flush_slots;
  logic                                    flush_heads;
  logic                                    flush_checker;
  logic                                    flush_counts;
  logic                                    flush_return;
  logic [QUEUE_GROUPS-1:0]                 flush_queue_group;
  logic [QUEUE_GROUPS-1:0]                 flush_head_group;

  // Decision register
  logic                                    grant_pending;
  logic                                    checker_claim;
  logic                                    checker_room;
  logic                                    decision_valid;
  logic [1:0]                              decision_kind;
  logic [QUEUE_BITS-1:0]                   decision_queue;
  logic [HANDLE_BITS-1:0]                  decision_handle;
  logic [STREAM_BITS-1:0]                  decision_stream;
  logic [QUEUES-1:0]                       decision_take;
  logic                                    take_valid;
  logic                                    drop_valid;
  logic                                    sent_valid;
  logic                                    return_valid;

  // Heads
  logic [QUEUES-1:0]                       head_valid;
  descriptor_t [QUEUES-1:0]                head_word;
  logic [QUEUES-1:0][HEAD_COUNT_BITS-1:0]  head_count;

  // Enqueue outcome and commit
  logic [QUEUES-1:0][COUNT_BITS-1:0]       queue_count;
  logic                                    accept_valid;
  logic [QUEUE_BITS-1:0]                   check_queue;
  logic [COUNT_BITS-1:0]                   check_count;
  logic                                    discard_valid;
  logic [HANDLE_BITS-1:0]                  discard_handle;
  logic [STREAM_BITS-1:0]                  discard_stream;
  logic                                    enqueue_claim;
  logic                                    enqueue_room;
  logic                                    commit_pending;
  logic [QUEUE_BITS-1:0]                   commit_queue;
  logic [63:0]                             commit_word;
  logic                                    bypass_ready;
  logic                                    commit_bypass;
  logic                                    commit_store;
  logic                                    link_valid;
  logic [SLOT_BITS-1:0]                    link_slot;

  // Slots
  logic [SLOT_BITS-1:0]                    free_slot;
  logic [1:0]                              free_bank;
  logic [2:0]                              slot_count;
  logic                                    push_valid;
  logic [SLOT_BITS-1:0]                    push_slot;
  logic [15:0]                             push_word;
  logic                                    pop_valid;
  logic [SLOT_BITS-1:0]                    pop_slot;

  // Refills
  logic [BANKS-1:0]                        refill_bank;
  logic [ROW_BITS-1:0]                     refill_row;
  logic                                    arriving_valid;
  logic [QUEUE_BITS-1:0]                   arriving_queue;
  logic [1:0]                              arriving_bank;
  logic                                    release_valid;
  logic [SLOT_BITS-1:0]                    release_slot;

  // Checker copy of the time sample
  logic [TIME_BITS-1:0]                    time_check;

  // Aging
  logic                                    sweep_read_valid;
  logic [SLOT_BITS-1:0]                    sweep_read_slot;
  logic                                    sweep_write_valid;
  logic [SLOT_BITS-1:0]                    sweep_write_slot;
  logic [BANKS-1:0]                        sweep_expired;
  logic                                    sweep_busy;
  logic [1:0]                              sweep_bank;
  logic                                    visit_valid;
  logic [QUEUE_BITS-1:0]                   visit_queue;

  assign take_valid  = decision_valid && decision_kind != KIND_NONE;
  assign drop_valid  = decision_valid && decision_kind == KIND_DROP;
  assign sent_valid  = decision_valid && decision_kind == KIND_SEND;

  // A decision that meets the flush on its way to tx_ is never driven, and
  // every unit it would update drops it with its own flush copy, the handle
  // return included.
  assign return_valid = drop_valid && !flush_return;

  assign depth_value = queue_count[depth_select];

  // --------------------------------------------------------------------------
  // Flush copies
  // --------------------------------------------------------------------------

  // The flush is registered once for each unit and once for each group of
  // 8 queues in queue_table and head_store, so that every copy sits by its
  // loads. The copies are deliberate and copy_register keeps synthesis from
  // merging them. All of them clear the queues one cycle after the request,
  // which no port can tell.
  assign flush_request = core_clear || bist_active;

  copy_register u_flush_aging (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flush_request),
    .data_out (flush_aging)
  );

  copy_register u_flush_enqueue (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flush_request),
    .data_out (flush_enqueue)
  );

  copy_register u_flush_queues (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flush_request),
    .data_out (flush_queues)
  );

  copy_register u_flush_slots (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flush_request),
    .data_out (flush_slots)
  );

  copy_register u_flush_heads (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flush_request),
    .data_out (flush_heads)
  );

  copy_register u_flush_checker (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flush_request),
    .data_out (flush_checker)
  );

  copy_register u_flush_counts (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flush_request),
    .data_out (flush_counts)
  );

  copy_register u_flush_return (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (flush_request),
    .data_out (flush_return)
  );

  for (genvar group = 0; group < QUEUE_GROUPS; group++) begin : g_flush

    copy_register u_flush_queue_group (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (flush_request),
      .data_out (flush_queue_group[group])
    );

    copy_register u_flush_head_group (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (flush_request),
      .data_out (flush_head_group[group])
    );

  end


  // --------------------------------------------------------------------------
  // Time and aging
  // --------------------------------------------------------------------------

  time_base u_time_base (
    .clk        (clk),
    .rst_n      (rst_n),
    .time_ns    (time_ns),
    .time_now   (time_now),
    .time_check (time_check),
    .time_step  (time_step)
  );

  aging_sweep u_aging_sweep (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (flush_aging),
    .time_now        (time_now),
    .time_step       (time_step),
    .aging_forced    (aging_forced),
    .grant_pending   (grant_pending),
    .commit_pending  (commit_pending),
    .commit_bank     (free_bank),
    .store_valid     (commit_store),
    .store_slot      (free_slot),
    .read_valid      (sweep_read_valid),
    .read_slot       (sweep_read_slot),
    .rewrite_valid   (sweep_write_valid),
    .rewrite_slot    (sweep_write_slot),
    .rewrite_expired (sweep_expired),
    .rewrite_busy    (sweep_busy),
    .rewrite_bank    (sweep_bank),
    .desc_read_data  (desc_read_data),
    .visit_valid     (visit_valid),
    .visit_queue     (visit_queue)
  );

  // --------------------------------------------------------------------------
  // Enqueue
  // --------------------------------------------------------------------------

  enqueue u_enqueue (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .clear                   (flush_enqueue),
    .core_enable             (core_enable),
    .aging_forced            (aging_forced),
    .enq_valid               (enq_valid),
    .enq_ready               (enq_ready),
    .enq_handle              (enq_handle),
    .enq_length              (enq_length),
    .enq_timestamp           (enq_timestamp),
    .enq_stream              (enq_stream),
    .enq_queue               (enq_queue),
    .queue_limit             (queue_limit),
    .queue_count             (queue_count),
    .check_queue             (check_queue),
    .accept_valid            (accept_valid),
    .discard_valid           (discard_valid),
    .discard_handle          (discard_handle),
    .discard_stream          (discard_stream),
    .enqueue_room            (enqueue_room),
    .claim                   (enqueue_claim),
    .slot_count              (slot_count),
    .commit_pending          (commit_pending),
    .commit_queue            (commit_queue),
    .commit_word             (commit_word),
    .commit_done             (commit_bypass || commit_store),
    .limit_access_request    (limit_access_request),
    .limit_access_write      (limit_access_write),
    .limit_access_address    (limit_access_address),
    .limit_access_write_data (limit_access_write_data),
    .limit_access_done       (limit_access_done),
    .limit_access_read_data  (limit_access_read_data),
    .limit_enable            (limit_enable),
    .limit_write             (limit_write),
    .limit_address           (limit_address),
    .limit_write_data        (limit_write_data),
    .limit_read_data         (limit_read_data)
  );

  // --------------------------------------------------------------------------
  // Queues, slots and heads
  // --------------------------------------------------------------------------

  queue_table u_queue_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .clear          (flush_queues),
    .group_clear    (flush_queue_group),
    .grant_pending  (grant_pending),
    .take_valid     (take_valid),
    .take_queue     (decision_queue),
    .take_select    (decision_take),
    .check_queue    (check_queue),
    .check_count    (check_count),
    .accept_valid   (accept_valid),
    .commit_queue   (commit_queue),
    .commit_slot    (free_slot),
    .commit_bank    (free_bank),
    .slot_ready     (slot_count != '0),
    .sweep_busy     (sweep_busy),
    .sweep_bank     (sweep_bank),
    .head_count     (head_count),
    .bypass_ready   (bypass_ready),
    .commit_bypass  (commit_bypass),
    .commit_store   (commit_store),
    .link_valid     (link_valid),
    .link_slot      (link_slot),
    .refill_bank    (refill_bank),
    .refill_row     (refill_row),
    .arriving_valid (arriving_valid),
    .arriving_queue (arriving_queue),
    .arriving_bank  (arriving_bank),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .link_read_data (link_a_read_data),
    .queue_count    (queue_count)
  );

  free_list u_free_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (flush_slots),
    .allocate       (commit_store),
    .slot           (free_slot),
    .slot_bank      (free_bank),
    .slot_count     (slot_count),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .push_valid     (push_valid),
    .push_slot      (push_slot),
    .push_word      (push_word),
    .pop_valid      (pop_valid),
    .pop_slot       (pop_slot),
    .link_read_data (link_b_read_data),
    .free_count     (free_slots)
  );

  head_store u_head_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .clear          (flush_heads),
    .group_clear    (flush_head_group),
    .take_select    (decision_take),
    .arriving_valid (arriving_valid),
    .arriving_queue (arriving_queue),
    .arriving_bank  (arriving_bank),
    .desc_read_data (desc_read_data),
    .bypass_valid   (bypass_ready),
    .bypass_queue   (commit_queue),
    .bypass_word    (commit_word),
    .aging_forced   (aging_forced),
    .time_now       (time_now),
    .visit_valid    (visit_valid),
    .visit_queue    (visit_queue),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_count     (head_count)
  );

  bank_port u_bank_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (scan_enable),
    .grant_pending     (grant_pending),
    .refill_bank       (refill_bank),
    .refill_row        (refill_row),
    .store_valid       (commit_store),
    .store_bank        (free_bank),
    .store_row         (free_slot[SLOT_BITS-1:2]),
    .store_word        (commit_word),
    .sweep_read_valid  (sweep_read_valid),
    .sweep_read_slot   (sweep_read_slot),
    .sweep_write_valid (sweep_write_valid),
    .sweep_write_slot  (sweep_write_slot),
    .sweep_expired     (sweep_expired),
    .link_valid        (link_valid),
    .link_slot         (link_slot),
    .link_next         (free_slot),
    .push_valid        (push_valid),
    .push_slot         (push_slot),
    .push_word         (push_word),
    .pop_valid         (pop_valid),
    .pop_slot          (pop_slot),
    .desc_enable       (desc_enable),
    .desc_write        (desc_write),
    .desc_address      (desc_address),
    .desc_write_data   (desc_write_data),
    .desc_read_data    (desc_read_data),
    .link_a_enable     (link_a_enable),
    .link_a_write      (link_a_write),
    .link_a_address    (link_a_address),
    .link_a_write_data (link_a_write_data),
    .link_b_enable     (link_b_enable),
    .link_b_write      (link_b_write),
    .link_b_address    (link_b_address),
    .link_b_write_data (link_b_write_data)
  );

  // --------------------------------------------------------------------------
  // Decisions
  // --------------------------------------------------------------------------

  decision_checker u_decision_checker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .clear            (flush_checker),
    .core_enable      (core_enable),
    .lead_ns          (lead_ns),
    .time_now         (time_check),
    .tx_request       (tx_request),
    .tx_valid         (tx_valid),
    .tx_kind          (tx_kind),
    .tx_port          (tx_port),
    .tx_class         (tx_class),
    .tx_handle        (tx_handle),
    .tx_length        (tx_length),
    .head_valid       (head_valid),
    .head_word        (head_word),
    .gate_open        (gate_open),
    .gate_always_open (gate_always_open),
    .gate_end_found   (gate_end_found),
    .gate_end         (gate_end),
    .gate_next_open   (gate_next_open),
    .room             (checker_room),
    .claim            (checker_claim),
    .grant_pending    (grant_pending),
    .decision_valid   (decision_valid),
    .decision_kind    (decision_kind),
    .decision_queue   (decision_queue),
    .decision_handle  (decision_handle),
    .decision_stream  (decision_stream),
    .decision_take    (decision_take)
  );

  // --------------------------------------------------------------------------
  // Handle return and counts
  // --------------------------------------------------------------------------

  handle_return u_handle_return (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (core_clear),
    .drop_valid     (return_valid),
    .drop_handle    (decision_handle),
    .discard_valid  (discard_valid),
    .discard_handle (discard_handle),
    .checker_claim  (checker_claim),
    .enqueue_claim  (enqueue_claim),
    .checker_room   (checker_room),
    .enqueue_room   (enqueue_room),
    .free_valid     (free_valid),
    .free_ready     (free_ready),
    .free_handle    (free_handle)
  );

  statistics u_statistics (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .clear                   (flush_counts),
    .sent_valid              (sent_valid),
    .dropped_valid           (drop_valid),
    .decision_stream         (decision_stream),
    .discard_valid           (discard_valid),
    .discard_stream          (discard_stream),
    .count_access_request    (count_access_request),
    .count_access_write      (count_access_write),
    .count_access_select     (count_access_select),
    .count_access_address    (count_access_address),
    .count_access_write_data (count_access_write_data),
    .count_access_done       (count_access_done),
    .count_access_read_data  (count_access_read_data),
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

endmodule
