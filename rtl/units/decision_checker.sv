// ----------------------------------------------------------------------------
// decision_checker.sv   Request arbiter, class checks and decisions
// ----------------------------------------------------------------------------

module decision_checker
  import yoakum_qm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_enable,
  input  logic                             clear,
  input  logic                             core_enable,
  input  logic [15:0]                      lead_ns,
  input  logic [TIME_BITS-1:0]             time_now,

  // Transmit selection pins
  input  logic [PORTS-1:0]                 tx_request,
  output logic                             tx_valid,
  output logic [1:0]                       tx_kind,
  output logic [2:0]                       tx_port,
  output logic [2:0]                       tx_class,
  output logic [HANDLE_BITS-1:0]           tx_handle,
  output logic [LENGTH_BITS-1:0]           tx_length,

  // Heads and gate state, index port * 8 + class
  input  logic [QUEUES-1:0]                head_valid,
  input  descriptor_t [QUEUES-1:0]         head_word,
  input  logic [QUEUES-1:0]                gate_open,
  input  logic [QUEUES-1:0]                gate_always_open,
  input  logic [QUEUES-1:0]                gate_end_found,
  input  logic [QUEUES-1:0][TIME_BITS-1:0] gate_end,
  input  logic [QUEUES-1:0][TIME_BITS-1:0] gate_next_open,

  // Handle-return reservation
  input  logic                             room,
  output logic                             claim,

  // Decision register
  output logic                             grant_pending,
  output logic                             decision_valid,
  output logic [1:0]                       decision_kind,
  output logic [QUEUE_BITS-1:0]            decision_queue,
  output logic [HANDLE_BITS-1:0]           decision_handle,
  output logic [STREAM_BITS-1:0]           decision_stream,
  output logic [QUEUES-1:0]                decision_take
);

  localparam int LOW_BITS    = 17;
  localparam int HIGH_BITS   = TIME_BITS - LOW_BITS;
  localparam int MARGIN_BITS = LOW_BITS + 2;
  localparam int LOW_SPLIT    = 9;
  localparam int HIGH_SPLIT   = 7;
  localparam int REOPEN_SPLIT = 16;
  localparam int REOPEN_CHUNK = 8;
  localparam int GAP_BYTES   = 20;

  localparam descriptor_t DEADLINE_FIELD = '{deadline: '1, default: '0};

  // Stage 1, requests at the east edge
  logic [PORTS-1:0]                   request;
  logic [PORTS-1:0]                   ignore;
  logic [PORTS-1:0]                   answered;
  logic [PORTS-1:0]                   candidate;

  // Stage 2, granted port
  logic                               grant;
  logic                               busy;
  logic [PORTS-1:0]                   after_last;
  logic [PORTS-1:0]                   after_grant;
  logic [PORTS-1:0]                   later;
  logic [PORTS-1:0]                   first_later;
  logic [PORTS-1:0]                   first_any;
  logic [2:0]                         grant_port;
  logic                               port_valid;
  logic [2:0]                         port;
  logic [PORTS-1:0]                   grant_select;
  logic [CLASSES-1:0][PORTS-1:0]      head_select;
  logic [CLASSES-1:0][PORTS-1:0]      deadline_select;
  logic [CLASSES-1:0][PORTS-1:0]      gate_select;
  logic [CLASSES-1:0][PORTS-1:0]      end_select;

  // Stage 3, heads and gate state of the port
  logic                               head_stage_valid;
  logic                               head_stage_clock;
  logic [2:0]                         head_stage_port;
  logic [CLASSES-1:0]                 present;
  descriptor_t [CLASSES-1:0]          head;
  logic [CLASSES-1:0][LENGTH_BITS-1:0] frame_length;
  logic [LOW_BITS-1:0]                lead_sum;
  logic [CLASSES-1:0][LOW_BITS-1:0]   lead_gap;
  logic [CLASSES-1:0]                 open;
  logic [CLASSES-1:0]                 always_open;
  logic [CLASSES-1:0]                 end_found;
  logic [CLASSES-1:0][TIME_BITS-1:0]  window_end;
  logic [CLASSES-1:0][TIME_BITS-1:0]  next_open;

  // Stage 4, checks
  logic                               check_stage_valid;
  logic [2:0]                         check_stage_port;
  logic [CLASSES-1:0]                 qualifies;
  logic [CLASSES-1:0]                 wanted_handle;
  logic [CLASSES-1:0]                 wanted_stream;
  logic [CLASSES-1:0]                 wanted_fields;
  logic [CLASSES-1:0]                 wanted_take;
  logic [CLASSES-1:0]                 fits;
  logic [CLASSES-1:0][HANDLE_BITS-1:0] check_handle;
  logic [CLASSES-1:0][STREAM_BITS-1:0] check_stream;
  logic [CLASSES-1:0][LENGTH_BITS-1:0] check_length;

  // Stage 5, choice
  logic [CLASSES-1:0]                 pick_handle;
  logic [CLASSES-1:0]                 pick_stream;
  logic [CLASSES-1:0]                 pick_fields;
  logic [CLASSES-1:0]                 pick_take;
  logic                               chosen;
  logic [2:0]                         chosen_class;
  logic                               chosen_fits;
  logic [HANDLE_BITS-1:0]             chosen_handle;
  logic [STREAM_BITS-1:0]             chosen_stream;
  logic [LENGTH_BITS-1:0]             chosen_length;
  logic [PORTS-1:0]                   port_select;
  logic [LENGTH_BITS-1:0]             decision_length;

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------

  // After a send or a none the port is not served again until its request
  // has been seen low, so a request still high from the MAC's side is
  // never answered twice. answered is set with the decision register, and
  // it only counts once the decision has passed the flush at the east edge,
  // because a decision cut there never reaches tx_.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
      ignore  <= '0;
    end else begin
      request <= tx_request;
      ignore  <= (answered & {PORTS{!clear}}) | (ignore & request);
    end
  end

  assign candidate = request & ~ignore & ~answered;

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------

  // Round robin from the port after the last one granted, lowest first
  assign later = candidate & after_last;

  always_comb begin
    logic seen_later;
    logic seen_any;
    seen_later  = 1'b0;
    seen_any    = 1'b0;
    first_later = '0;
    first_any   = '0;
    for (int p = 0; p < PORTS; p++) begin
      first_later[p] = later[p] && !seen_later;
      first_any[p]   = candidate[p] && !seen_any;
      seen_later     = seen_later || later[p];
      seen_any       = seen_any || candidate[p];
    end
  end

  assign grant_select = later != '0 ? first_later : first_any;

  always_comb begin
    logic seen;
    seen        = 1'b0;
    grant_port  = '0;
    after_grant = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_port     = grant_port | ({3{grant_select[p]}} & 3'(p));
      after_grant[p] = seen;
      seen           = seen || grant_select[p];
    end
  end

  // One port is in stages 2 to 4 at a time, so the next grant comes with
  // the previous decision's updates, four cycles after the last. busy
  // follows stages 2 to 4 and claim stages 2 to 5, both registered because
  // the handle-return room that gates the grant is formed from claim.
  assign grant = candidate != '0 && room && !clear && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      busy       <= 1'b0;
      claim      <= 1'b0;
      after_last <= ~PORTS'(1);
    end else begin
      port_valid <= grant;
      busy       <= grant || ((port_valid || head_stage_valid) && !clear);
      claim      <= grant || ((port_valid || head_stage_valid || check_stage_valid) && !clear);
      if (grant) begin
        after_last <= after_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    port <= grant_port;
  end

  assign grant_pending = port_valid;

  // One-hot port selects, four copies per class (the head deadline, the
  // rest of the head, the window end and the rest of the gate state), so
  // that no select bit drives more than about 35 select gates.
  for (genvar c = 0; c < CLASSES; c++) begin : g_select

    copy_register #(
      .WIDTH (PORTS)
    ) u_head_select (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (grant_select),
      .data_out (head_select[c])
    );

    copy_register #(
      .WIDTH (PORTS)
    ) u_deadline_select (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (grant_select),
      .data_out (deadline_select[c])
    );

    copy_register #(
      .WIDTH (PORTS)
    ) u_gate_select (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (grant_select),
      .data_out (gate_select[c])
    );

    copy_register #(
      .WIDTH (PORTS)
    ) u_end_select (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (grant_select),
      .data_out (end_select[c])
    );

  end

  // --------------------------------------------------------------------------
  // Stage 3
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_stage_valid <= 1'b0;
    end else begin
      head_stage_valid <= port_valid && !clear;
    end
  end

  clock_gate u_head_stage_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_enable),
    .gated_clk   (head_stage_clock)
  );

  for (genvar c = 0; c < CLASSES; c++) begin : g_head

    logic                 head_present;
    descriptor_t          head_chosen;
    logic                 gate_opens;
    logic                 gate_always;
    logic                 gate_found;
    logic [TIME_BITS-1:0] gate_close;
    logic [TIME_BITS-1:0] gate_reopen;

    // Port select
    always_comb begin
      head_present  = 1'b0;
      head_chosen   = '0;
      gate_opens    = 1'b0;
      gate_always   = 1'b0;
      gate_found    = 1'b0;
      gate_close    = '0;
      gate_reopen   = '0;
      for (int p = 0; p < PORTS; p++) begin
        head_present  = head_present  | (head_select[c][p] & head_valid[p * CLASSES + c]);
        head_chosen   = head_chosen   | ({$bits(descriptor_t){head_select[c][p]}} & head_word[p * CLASSES + c] & ~DEADLINE_FIELD)
                                      | ({$bits(descriptor_t){deadline_select[c][p]}} & head_word[p * CLASSES + c] & DEADLINE_FIELD);
        gate_opens    = gate_opens    | (gate_select[c][p] & gate_open[p * CLASSES + c]);
        gate_always   = gate_always   | (gate_select[c][p] & gate_always_open[p * CLASSES + c]);
        gate_found    = gate_found    | (gate_select[c][p] & gate_end_found[p * CLASSES + c]);
        gate_close    = gate_close    | ({TIME_BITS{end_select[c][p]}} & gate_end[p * CLASSES + c]);
        gate_reopen   = gate_reopen   | ({TIME_BITS{gate_select[c][p]}} & gate_next_open[p * CLASSES + c]);
      end
    end

    // The window check has its own copy of the length, loaded every cycle
    // and read only in the cycle after stage 3 loads, so that the length
    // flops are not drawn toward the stage 5 copies as well.
    copy_register #(
      .WIDTH (LENGTH_BITS)
    ) u_frame_length (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (head_chosen.length),
      .data_out (frame_length[c])
    );

    always_ff @(posedge head_stage_clock) begin
      present[c]     <= head_present;
      head[c]        <= head_chosen;
      open[c]        <= gate_opens;
      always_open[c] <= gate_always;
      end_found[c]   <= gate_found;
      window_end[c]  <= gate_close;
      next_open[c]   <= gate_reopen;
    end

  end

  always_ff @(posedge head_stage_clock) begin
    head_stage_port <= port;
  end

  // LEAD and the inter-frame gap, taken with the heads, one copy per class
  // for the same reason as the selects
  assign lead_sum = LOW_BITS'(lead_ns) + LOW_BITS'(GAP_BYTES * 8);

  for (genvar c = 0; c < CLASSES; c++) begin : g_lead

    copy_register #(
      .WIDTH (LOW_BITS)
    ) u_lead_gap (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (lead_sum),
      .data_out (lead_gap[c])
    );

  end

  // --------------------------------------------------------------------------
  // Stage 4
  // --------------------------------------------------------------------------

  // time_now here is the sample of the edge that loaded stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage_valid <= 1'b0;
    end else begin
      check_stage_valid <= head_stage_valid && !clear;
    end
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_class

    logic [LOW_BITS-1:0]               end_low;
    logic [LOW_BITS-1:0]               now_low;
    logic [HIGH_BITS-1:0]              end_high;
    logic [HIGH_BITS-1:0]              now_high;
    logic [MARGIN_BITS-1:0]            term_end;
    logic [MARGIN_BITS-1:0]            term_now;
    logic [MARGIN_BITS-1:0]            term_lead;
    logic [MARGIN_BITS-1:0]            term_frame;
    logic [MARGIN_BITS-1:0]            sum_first;
    logic [MARGIN_BITS-2:0]            majority_first;
    logic [MARGIN_BITS-1:0]            carry_first;
    logic [MARGIN_BITS-1:0]            sum_second;
    logic [MARGIN_BITS-2:0]            majority_second;
    logic [MARGIN_BITS-1:0]            carry_second;
    logic [LOW_SPLIT:0]                margin_low;
    logic [MARGIN_BITS-LOW_SPLIT-1:0]  margin_plain;
    logic [MARGIN_BITS-LOW_SPLIT-1:0]  margin_carried;
    logic [MARGIN_BITS-LOW_SPLIT-1:0]  margin_high;
    logic                              borrow;
    logic                              short_plain;
    logic                              short_wrapped;
    logic                              carry_plain;
    logic                              carry_wrapped;
    logic [HIGH_BITS-HIGH_SPLIT-1:0]   upper_less;
    logic [HIGH_BITS-HIGH_SPLIT-1:0]   upper_exact;
    logic                              negative_plain;
    logic                              negative_wrapped;
    logic                              zero_plain;
    logic                              zero_wrapped;
    logic                              late_plain;
    logic                              late_wrapped;
    logic                              late_finish;
    logic [REOPEN_SPLIT-1:0]           open_low;
    logic [REOPEN_SPLIT-1:0]           deadline_low;
    logic [TIME_BITS-REOPEN_SPLIT-1:0] open_high;
    logic [TIME_BITS-REOPEN_SPLIT-1:0] deadline_high;
    logic                              reopen_borrow;
    logic                              reopen_carry_plain;
    logic                              reopen_carry_borrowed;
    logic [REOPEN_CHUNK-1:0]           reopen_top_exact;
    logic [REOPEN_CHUNK-1:0]           reopen_top_less;
    logic                              reopen_negative_plain;
    logic                              reopen_negative_borrowed;
    logic                              reopen_negative;
    logic                              outlives;

    assign end_low  = window_end[c][LOW_BITS-1:0];
    assign now_low  = time_now[LOW_BITS-1:0];
    assign end_high = window_end[c][TIME_BITS-1:LOW_BITS];
    assign now_high = time_now[TIME_BITS-1:LOW_BITS];

    // The window end minus now is never formed whole, and no carry runs
    // more than ten bits. The low 17 bits less now, LEAD and the frame time
    // are summed in carry-save form, with a select on the carry at bit 9.
    // The three subtractions need three added ones, which go into the free
    // low bits of the carry vectors and the carry-in of the low half.
    assign term_end        = MARGIN_BITS'(end_low);
    assign term_now        = ~MARGIN_BITS'(now_low);
    assign term_lead       = ~MARGIN_BITS'(lead_gap[c]);
    assign term_frame      = ~(MARGIN_BITS'(frame_length[c]) << 3);
    assign sum_first       = term_end ^ term_now ^ term_lead;
    assign majority_first  = (term_end[MARGIN_BITS-2:0] & term_now[MARGIN_BITS-2:0])
                             | (term_end[MARGIN_BITS-2:0] & term_lead[MARGIN_BITS-2:0])
                             | (term_now[MARGIN_BITS-2:0] & term_lead[MARGIN_BITS-2:0]);
    assign carry_first     = {majority_first, 1'b1};
    assign sum_second      = sum_first ^ carry_first ^ term_frame;
    assign majority_second = (sum_first[MARGIN_BITS-2:0] & carry_first[MARGIN_BITS-2:0])
                             | (sum_first[MARGIN_BITS-2:0] & term_frame[MARGIN_BITS-2:0])
                             | (carry_first[MARGIN_BITS-2:0] & term_frame[MARGIN_BITS-2:0]);
    assign carry_second    = {majority_second, 1'b1};
    assign margin_low      = (LOW_SPLIT + 1)'(sum_second[LOW_SPLIT-1:0])
                             + (LOW_SPLIT + 1)'(carry_second[LOW_SPLIT-1:0]) + (LOW_SPLIT + 1)'(1);
    assign margin_plain    = sum_second[MARGIN_BITS-1:LOW_SPLIT] + carry_second[MARGIN_BITS-1:LOW_SPLIT];
    assign margin_carried  = sum_second[MARGIN_BITS-1:LOW_SPLIT] + carry_second[MARGIN_BITS-1:LOW_SPLIT] + 1'b1;
    assign margin_high     = margin_low[LOW_SPLIT] ? margin_carried : margin_plain;
    assign short_plain     = margin_high[MARGIN_BITS-LOW_SPLIT-1];
    assign short_wrapped   = margin_high[MARGIN_BITS-LOW_SPLIT-1] && !margin_high[MARGIN_BITS-LOW_SPLIT-2];

    // Borrow out of the low 17 bits
    assign borrow = end_low[LOW_BITS-1:LOW_SPLIT] < now_low[LOW_BITS-1:LOW_SPLIT]
                    || (end_low[LOW_BITS-1:LOW_SPLIT] == now_low[LOW_BITS-1:LOW_SPLIT]
                        && end_low[LOW_SPLIT-1:0] < now_low[LOW_SPLIT-1:0]);

    // Upper bits without the borrow (end - now) and with it (end - now - 1)
    assign carry_plain      = end_high[HIGH_SPLIT-1:0] >= now_high[HIGH_SPLIT-1:0];
    assign carry_wrapped    = end_high[HIGH_SPLIT-1:0] > now_high[HIGH_SPLIT-1:0];
    assign upper_exact      = end_high[HIGH_BITS-1:HIGH_SPLIT] - now_high[HIGH_BITS-1:HIGH_SPLIT];
    assign upper_less       = end_high[HIGH_BITS-1:HIGH_SPLIT] + ~now_high[HIGH_BITS-1:HIGH_SPLIT];
    assign negative_plain   = carry_plain ? upper_exact[HIGH_BITS-HIGH_SPLIT-1] : upper_less[HIGH_BITS-HIGH_SPLIT-1];
    assign negative_wrapped = carry_wrapped ? upper_exact[HIGH_BITS-HIGH_SPLIT-1] : upper_less[HIGH_BITS-HIGH_SPLIT-1];

    // end + ~now is zero exactly when every sum bit equals the carry that
    // the bits below would produce, which needs no carry chain.
    assign zero_plain   = end_high == now_high;
    assign zero_wrapped = (end_high ^ ~now_high) == {end_high[HIGH_BITS-2:0] | ~now_high[HIGH_BITS-2:0], 1'b0};

    // Late when less than LEAD plus the frame time is left in the window
    assign late_plain   = negative_plain || (zero_plain && short_plain);
    assign late_wrapped = negative_wrapped || (zero_wrapped && short_wrapped);
    assign late_finish  = borrow ? late_wrapped : late_plain;

    // Next opening after the deadline, in the same way: the sign of the
    // upper half is formed without and with the borrow of the lower half,
    // each from 8-bit pieces.
    assign open_low      = next_open[c][REOPEN_SPLIT-1:0];
    assign deadline_low  = head[c].deadline[REOPEN_SPLIT-1:0];
    assign open_high     = next_open[c][TIME_BITS-1:REOPEN_SPLIT];
    assign deadline_high = head[c].deadline[TIME_BITS-1:REOPEN_SPLIT];

    assign reopen_borrow = open_low[REOPEN_SPLIT-1:REOPEN_CHUNK] < deadline_low[REOPEN_SPLIT-1:REOPEN_CHUNK]
                           || (open_low[REOPEN_SPLIT-1:REOPEN_CHUNK] == deadline_low[REOPEN_SPLIT-1:REOPEN_CHUNK]
                               && open_low[REOPEN_CHUNK-1:0] < deadline_low[REOPEN_CHUNK-1:0]);

    assign reopen_carry_plain       = open_high[REOPEN_CHUNK-1:0] >= deadline_high[REOPEN_CHUNK-1:0];
    assign reopen_carry_borrowed    = open_high[REOPEN_CHUNK-1:0] > deadline_high[REOPEN_CHUNK-1:0];
    assign reopen_top_exact         = open_high[TIME_BITS-REOPEN_SPLIT-1:REOPEN_CHUNK]
                                      - deadline_high[TIME_BITS-REOPEN_SPLIT-1:REOPEN_CHUNK];
    assign reopen_top_less          = open_high[TIME_BITS-REOPEN_SPLIT-1:REOPEN_CHUNK]
                                      + ~deadline_high[TIME_BITS-REOPEN_SPLIT-1:REOPEN_CHUNK];
    assign reopen_negative_plain    = reopen_carry_plain ? reopen_top_exact[REOPEN_CHUNK-1]
                                                         : reopen_top_less[REOPEN_CHUNK-1];
    assign reopen_negative_borrowed = reopen_carry_borrowed ? reopen_top_exact[REOPEN_CHUNK-1]
                                                            : reopen_top_less[REOPEN_CHUNK-1];
    assign reopen_negative          = reopen_borrow ? reopen_negative_borrowed : reopen_negative_plain;

    assign outlives = head[c].expired || (!reopen_negative && next_open[c] != head[c].deadline);

    // Sendable, or must be dropped because it is late and outlives its limit
    assign qualifies[c] = present[c] && open[c] && core_enable
                          && (always_open[c] || !late_finish || (end_found[c] && outlives));

    // Read only in the cycle after stage 3 loads, so no enable
    always_ff @(posedge clk) begin
      fits[c] <= always_open[c] || !late_finish;
    end

  end

  // One copy of the qualifying classes for each group of fields that
  // stage 5 selects, so that no class pick drives every field.
  copy_register #(
    .WIDTH (CLASSES)
  ) u_wanted_handle (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (qualifies),
    .data_out (wanted_handle)
  );

  copy_register #(
    .WIDTH (CLASSES)
  ) u_wanted_stream (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (qualifies),
    .data_out (wanted_stream)
  );

  copy_register #(
    .WIDTH (CLASSES)
  ) u_wanted_fields (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (qualifies),
    .data_out (wanted_fields)
  );

  copy_register #(
    .WIDTH (CLASSES)
  ) u_wanted_take (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (qualifies),
    .data_out (wanted_take)
  );

  // The fields that stage 5 selects are copied here, so that the copies
  // sit beside the decision register and the wide stage 3 register feeds
  // nothing across the block.
  always_ff @(posedge clk) begin
    if (head_stage_valid) begin
      check_stage_port <= head_stage_port;
      for (int c = 0; c < CLASSES; c++) begin
        check_handle[c] <= head[c].handle;
        check_stream[c] <= head[c].stream;
        check_length[c] <= head[c].length;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5
  // --------------------------------------------------------------------------

  // Highest class that is sendable or must be dropped, one-hot
  function automatic logic [CLASSES-1:0] highest(input logic [CLASSES-1:0] wanted);
    logic [CLASSES-1:0] pick;
    pick = '0;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      if (wanted[c] && (wanted >> (c + 1)) == '0) begin
        pick[c] = 1'b1;
      end
    end
    return pick;
  endfunction

  assign pick_handle = highest(wanted_handle);
  assign pick_stream = highest(wanted_stream);
  assign pick_fields = highest(wanted_fields);
  assign pick_take   = highest(wanted_take);

  always_comb begin
    chosen_class  = '0;
    chosen_fits   = 1'b0;
    chosen_handle = '0;
    chosen_stream = '0;
    chosen_length = '0;
    for (int c = 0; c < CLASSES; c++) begin
      chosen_class  = chosen_class  | ({3{pick_fields[c]}} & 3'(c));
      chosen_fits   = chosen_fits   | (pick_fields[c] & fits[c]);
      chosen_handle = chosen_handle | ({HANDLE_BITS{pick_handle[c]}} & check_handle[c]);
      chosen_stream = chosen_stream | ({STREAM_BITS{pick_stream[c]}} & check_stream[c]);
      chosen_length = chosen_length | ({LENGTH_BITS{pick_fields[c]}} & check_length[c]);
    end
  end

  assign chosen      = wanted_fields != '0;
  assign port_select = PORTS'(1) << check_stage_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= check_stage_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (check_stage_valid) begin
      decision_queue  <= {check_stage_port, chosen_class};
      decision_kind   <= !chosen ? KIND_NONE : chosen_fits ? KIND_SEND : KIND_DROP;
      decision_handle <= chosen_handle;
      decision_stream <= chosen_stream;
    end
  end

  // One flop for each queue taken by a send or a drop, so that the head
  // entries see a take without a decoder or a broadcast in front of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_take <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        decision_take[q] <= check_stage_valid && !clear
                            && port_select[q / CLASSES] && pick_take[q % CLASSES];
      end
    end
  end

  // Ports answered by a send or a none
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answered <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        answered[p] <= check_stage_valid && !clear && port_select[p]
                       && (wanted_take == '0 || (pick_take & fits) != '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6, east edge
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (check_stage_valid) begin
      decision_length <= chosen_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid  <= 1'b0;
      tx_kind   <= KIND_NONE;
      tx_port   <= '0;
      tx_class  <= '0;
      tx_handle <= '0;
      tx_length <= '0;
    end else begin
      tx_valid  <= decision_valid && !clear;
      tx_kind   <= decision_kind;
      tx_port   <= decision_queue[5:3];
      tx_class  <= decision_queue[2:0];
      tx_handle <= decision_handle;
      tx_length <= decision_length;
    end
  end

endmodule
