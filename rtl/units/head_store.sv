// ----------------------------------------------------------------------------
// head_store.sv   Prefetched head descriptors of every queue
// ----------------------------------------------------------------------------

module head_store
  import yoakum_qm_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_enable,
  input  logic                                        clear,
  input  logic [QUEUE_GROUPS-1:0]                     group_clear,

  // Head taken by a decision, one bit per queue
  input  logic [QUEUES-1:0]                           take_select,

  // Refill from the banks, a cycle before its read data, and bypass from
  // the enqueue. The bypass comes without the flush, which clears the fill
  // register here anyway.
  input  logic                                        arriving_valid,
  input  logic [QUEUE_BITS-1:0]                       arriving_queue,
  input  logic [1:0]                                  arriving_bank,
  input  logic [BANKS-1:0][63:0]                      desc_read_data,
  input  logic                                        bypass_valid,
  input  logic [QUEUE_BITS-1:0]                       bypass_queue,
  input  logic [63:0]                                 bypass_word,

  // Aging
  input  logic                                        aging_forced,
  input  logic [TIME_BITS-1:0]                        time_now,
  input  logic                                        visit_valid,
  input  logic [QUEUE_BITS-1:0]                       visit_queue,

  output logic [QUEUES-1:0]                           head_valid,
  output descriptor_t [QUEUES-1:0]                    head_word,
  output logic [QUEUES-1:0][$clog2(HEAD_DEPTH+1)-1:0] head_count
);

  localparam int HEAD_COUNT_BITS = $clog2(HEAD_DEPTH + 1);
  localparam int PAYLOAD_BITS    = 63;
  localparam int AGE_LSB         = 16;
  localparam int AGE_BITS        = TIME_BITS - AGE_LSB;

  // Fill register and its landing controls
  logic                             landing_valid;
  logic [QUEUE_BITS-1:0]            landing_queue;
  logic [BANKS-1:0]                 landing_select;
  descriptor_t                      landing_word;
  logic                             fill_valid;
  logic [QUEUE_BITS-1:0]            fill_queue;
  descriptor_t                      fill_word;

  // One-hot selects
  logic [QUEUES-1:0]                fill_select;
  logic [QUEUES-1:0]                visit_select;

  // Deadline upper halves, for the aging visit
  logic [QUEUES-1:0][HEAD_DEPTH-1:0][AGE_BITS-1:0] age_deadline;

  // Aging visit stages
  logic [HEAD_DEPTH-1:0][AGE_BITS-1:0]             snapshot_deadline;
  logic [HEAD_COUNT_BITS-1:0]                      snapshot_count;
  logic [HEAD_DEPTH-1:0][AGE_BITS-1:0]             visit_deadline;
  logic [HEAD_DEPTH-1:0]                           visit_held;
  logic                                            visit_moved;
  logic [HEAD_DEPTH-1:0]                           passed;
  logic [HEAD_DEPTH-1:0]                           passed_shifted;
  logic [HEAD_DEPTH-1:0]                           passed_held;
  logic [HEAD_DEPTH-1:0]                           visit_passed;
  logic [AGE_BITS-1:0]                             visit_time;

  assign fill_select = QUEUES'(1) << fill_queue;

  // --------------------------------------------------------------------------
  // Fill register
  // --------------------------------------------------------------------------

  // The landing controls are registered here rather than in queue_table,
  // whose stage flops feed the free list and the banks as well. The bank
  // comes one-hot, so each select drives one bank's word only.
  copy_register #(
    .WIDTH (1 + QUEUE_BITS + BANKS)
  ) u_landing_copy (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({arriving_valid, arriving_queue, BANKS'(1) << arriving_bank}),
    .data_out ({landing_valid, landing_queue, landing_select})
  );

  always_comb begin
    landing_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      landing_word = landing_word | ({64{landing_select[bank]}} & desc_read_data[bank]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else if (clear) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= landing_valid || bypass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (landing_valid) begin
      fill_queue <= landing_queue;
      fill_word  <= landing_word;
    end else if (bypass_valid) begin
      fill_queue <= bypass_queue;
      fill_word  <= bypass_word;
    end
  end

  // --------------------------------------------------------------------------
  // Aging visit
  // --------------------------------------------------------------------------

  // The visited queue changes once in 16 cycles, so its select is
  // registered and the visit is worked out over two stages from a snapshot
  // of its entries. Takes of the queue after the snapshot shift the result
  // along with the entries. Fills go behind the entries that were held, so
  // they are never marked, and a clear drops the result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_select <= QUEUES'(1);
    end else begin
      visit_select <= QUEUES'(1) << visit_queue;
    end
  end

  always_comb begin
    snapshot_deadline = '0;
    snapshot_count    = '0;
    for (int q = 0; q < QUEUES; q++) begin
      snapshot_deadline = snapshot_deadline | ({HEAD_DEPTH * AGE_BITS{visit_select[q]}} & age_deadline[q]);
      snapshot_count    = snapshot_count | ({HEAD_COUNT_BITS{visit_select[q]}} & head_count[q]);
    end
  end

  // Snapshot and compare stages, and a take of the queue in each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_held  <= '0;
      visit_moved <= 1'b0;
      passed_held <= '0;
    end else if (clear) begin
      visit_held  <= '0;
      visit_moved <= 1'b0;
      passed_held <= '0;
    end else begin
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        visit_held[i] <= HEAD_COUNT_BITS'(i) < snapshot_count;
      end
      visit_moved <= (take_select & visit_select) != '0;
      passed_held <= passed_shifted;
    end
  end

  always_ff @(posedge clk) begin
    visit_deadline <= snapshot_deadline;
  end

  // Own copy of the time's upper half, a cycle late like the snapshot
  copy_register #(
    .WIDTH (AGE_BITS)
  ) u_visit_time (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (time_now[TIME_BITS-1:AGE_LSB]),
    .data_out (visit_time)
  );

  // Only the upper halves are compared, with a margin of two units, to keep
  // the 64-queue mux small. A mark can then come up to 131 us late, well
  // inside the sweep period.
  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_visit
    logic [AGE_BITS-1:0] age;

    assign age       = visit_time - visit_deadline[i];
    assign passed[i] = visit_held[i] && !age[AGE_BITS-1] && age > AGE_BITS'(1);
  end

  // Entries that moved up on a take
  assign passed_shifted = visit_moved ? passed >> 1 : passed;
  assign visit_passed   = visit_moved ? passed_held >> 1 : passed_held;

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue

    logic [HEAD_COUNT_BITS-1:0]                  count;
    logic [HEAD_COUNT_BITS-1:0]                  kept;
    logic                                        taken;
    logic                                        filled;
    logic [HEAD_DEPTH-1:0]                       marked;
    logic [HEAD_DEPTH-1:0][PAYLOAD_BITS-1:0]     payload;
    logic [HEAD_DEPTH-1:0]                       expired;
    logic [HEAD_DEPTH:0]                         aged;

    assign taken  = take_select[queue];
    assign filled = fill_valid && fill_select[queue];
    assign kept   = count - HEAD_COUNT_BITS'(taken);

    assign aged[HEAD_DEPTH] = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (group_clear[queue / 8]) begin
        count <= '0;
      end else begin
        count <= kept + HEAD_COUNT_BITS'(filled);
      end
    end

    for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_entry

      logic                    entry_fill;
      logic                    entry_enable;
      logic                    entry_clock;
      logic [PAYLOAD_BITS-1:0] value;
      logic                    stale;

      assign marked[i]     = visit_valid && visit_select[queue] && visit_passed[i];
      assign aged[i]       = expired[i] || marked[i];
      assign entry_fill    = filled && kept == HEAD_COUNT_BITS'(i);
      assign entry_enable  = taken || entry_fill;

      assign age_deadline[queue][i] = payload[i][PAYLOAD_BITS-1:PAYLOAD_BITS-AGE_BITS];

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_enable),
        .gated_clk   (entry_clock)
      );

      // Entries shift toward entry 0 on a take, so the last one only ever
      // loads from the fill register. An inner entry loads the fill word
      // whenever the entry behind it is empty, which is either the fill or
      // a word that is no longer held. Its select then follows the count
      // alone, and a take only opens the clock.
      if (i == HEAD_DEPTH - 1) begin : g_last
        always_ff @(posedge entry_clock) begin
          value <= fill_word[PAYLOAD_BITS-1:0];
        end
      end else begin : g_inner
        always_ff @(posedge entry_clock) begin
          value <= (count <= HEAD_COUNT_BITS'(i + 1)) ? fill_word[PAYLOAD_BITS-1:0] : payload[i+1];
        end
      end

      assign payload[i] = value;
      assign expired[i] = stale;

      // Expired bits stay on the free-running clock, since the sweep and a
      // forced pass set them without a take or a fill.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stale <= 1'b0;
        end else if (entry_fill) begin
          stale <= fill_word.expired || aging_forced;
        end else if (taken) begin
          stale <= aged[i+1] || aging_forced;
        end else begin
          stale <= aged[i] || aging_forced;
        end
      end

    end

    assign head_valid[queue] = count != '0;
    assign head_count[queue] = count;
    assign head_word[queue]  = {expired[0], payload[0]};

  end

endmodule
