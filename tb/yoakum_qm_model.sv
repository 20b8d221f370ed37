// ----------------------------------------------------------------------------
// yoakum_qm_model.sv   Reference model of queues and decisions
// ----------------------------------------------------------------------------

package yoakum_qm_model_pkg;

  localparam int     PORTS         = 8;
  localparam int     CLASSES       = 8;
  localparam int     QUEUES        = 64;
  localparam int     STREAMS       = 256;
  localparam int     SLOTS         = 2048;
  localparam int     HANDLES       = 4096;
  localparam int     GATE_ENTRIES  = 64;
  localparam int     RETURN_DEPTH  = 4;
  localparam int     TIME_RING     = 256;

  // Timing freedom at the ports
  localparam longint ELIGIBLE_CYCLES  = 16;
  localparam longint NOW_CYCLES       = 4;
  localparam longint GATE_LAG_CYCLES  = 8;
  localparam longint SETTLE_NS        = 4000;
  localparam longint FIRST_DECISION   = 6;
  localparam longint ISSUE_CYCLES     = 4;
  localparam longint SWEEP_CYCLES     = 64'd1 << 17;
  localparam longint READ_CYCLES      = 4;
  localparam longint WRITE_SETTLE     = 16;

  // Slack for events whose internal cycle is not seen at the ports
  localparam longint RACE_CYCLES      = 8;
  localparam longint ORDER_CYCLES     = 8;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_SEND = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;

  typedef enum int {
    HANDLE_FREE,
    HANDLE_OFFERED,
    HANDLE_QUEUED,
    HANDLE_RETURNING,
    HANDLE_STALE
  } handle_state_t;

  typedef enum int {
    REQUEST_IDLE,
    REQUEST_LIVE,
    REQUEST_ANSWERED
  } request_state_t;

  typedef struct {
    logic [11:0] handle;
    logic [10:0] length;
    logic [7:0]  stream;
    logic [31:0] deadline;
    logic [31:0] other_deadline;
    bit          two_deadlines;
    longint      transfer;
    bit          expired;
    bit          late_at_transfer;
    bit          late_other;
    bit          maybe_discard;
  } frame_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  port;
    logic [2:0]  traffic_class;
    logic [11:0] handle;
    logic [10:0] length;
  } decision_t;

  typedef struct {
    logic [11:0] handle;
    longint      cycle;
    bit          discard;
  } return_t;

  // Serial CRC-32, bit 31 first, no reflection
  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [31:0] word);
    for (int i = 31; i >= 0; i--) begin
      logic feedback;
      feedback = crc[31] ^ word[i];
      crc      = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  function automatic logic [31:0] clean_signature(int compare_words);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < compare_words; i++)
      crc = crc_update(crc, 32'h0);
    return crc;
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      KIND_NONE: return "none";
      KIND_SEND: return "send";
      KIND_DROP: return "drop";
      default:   return "bad";
    endcase
  endfunction

  function automatic string decision_text(decision_t decision);
    return $sformatf("%s port %0d class %0d handle %03h length %0d",
                     kind_name(decision.kind), decision.port, decision.traffic_class,
                     decision.handle, decision.length);
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class yoakum_qm_model;

    longint          cycle;
    longint          judged_cycle;
    int              errors;
    int              reported;
    longint          time_ring [TIME_RING];

    // Registers mirrored from completed writes
    bit              enabled;
    int unsigned     lead_ns;
    int unsigned     prior_lead;
    int unsigned     older_lead;
    longint          lead_until;
    int unsigned     lead_eval;
    real             period_ns;
    int unsigned     queue_limit   [QUEUES];
    logic [29:0]     stream_limit  [STREAMS];
    logic [29:0]     prior_limit   [STREAMS];
    longint          limit_until   [STREAMS];
    logic [7:0]      old_limits;
    bit              limit_old_seen [int];
    bit              limit_new_seen [int];
    bit              limit_known   [STREAMS];
    logic [31:0]     sent_count    [STREAMS];
    logic [31:0]     dropped_count [STREAMS];
    bit              count_known   [STREAMS];
    int              count_slack   [STREAMS];
    longint          slack_until   [STREAMS];
    longint          last_event    [STREAMS];

    // Gate lists
    logic [29:0]     gate_interval [PORTS][GATE_ENTRIES];
    logic [7:0]      gate_bits     [PORTS][GATE_ENTRIES];
    int              list_length   [PORTS];
    int              length_written [PORTS];
    logic [31:0]     base_time     [PORTS];
    bit              list_running  [PORTS];
    bit              list_closed   [PORTS];
    bit              list_unknown  [PORTS];
    longint          list_start    [PORTS];

    // A list before its latest rewrite, which the engines may still use
    logic [29:0]     prior_interval [PORTS][GATE_ENTRIES];
    logic [7:0]      prior_bits     [PORTS][GATE_ENTRIES];
    longint          rewrite_until  [PORTS];
    bit              use_prior;
    bit              force_loose;

    // Queues and handles
    frame_t          frames   [QUEUES][$];
    return_t         returns  [$];
    return_t         early_returns [$];
    handle_state_t   handle_state [HANDLES];
    longint          removal_cycle [QUEUES];
    int              queued_total;
    int              maybe_total;

    // Request tracking
    request_state_t  request_state [PORTS];
    longint          request_since [PORTS];
    bit              request_first [PORTS];
    longint          last_decision_port [PORTS];
    logic [1:0]      last_kind     [PORTS];
    longint          last_decision;

    // Statistics
    int              decisions;
    int              sends;
    int              drops;
    int              nones;
    int              discards;
    int              enqueues;
    int              worst_first;
    int              worst_after_drop;
    bit              measure_latency;
    int              count_watch   [2 * STREAMS][$];

    function new();
      cycle            = 0;
      errors           = 0;
      reported         = 0;
      last_decision    = -1000;
      period_ns        = 8.333;
      use_prior        = 0;
      force_loose      = 0;
      old_limits       = '0;
      decisions        = 0;
      sends            = 0;
      drops            = 0;
      nones            = 0;
      discards         = 0;
      enqueues         = 0;
      worst_first      = 0;
      worst_after_drop = 0;
      measure_latency  = 0;
      foreach (time_ring[i])
        time_ring[i] = 0;
      foreach (handle_state[h])
        handle_state[h] = HANDLE_FREE;
      foreach (stream_limit[s]) begin
        stream_limit[s]  = '0;
        prior_limit[s]   = '0;
        limit_until[s]   = -1000;
        limit_known[s]   = 0;
        sent_count[s]    = '0;
        dropped_count[s] = '0;
        count_known[s]   = 0;
        count_slack[s]   = 0;
        slack_until[s]   = -1000;
        last_event[s]    = -1000;
      end
      foreach (gate_interval[p, e]) begin
        gate_interval[p][e]  = '0;
        gate_bits[p][e]      = '0;
        prior_interval[p][e] = '0;
        prior_bits[p][e]     = '0;
      end
      for (int p = 0; p < PORTS; p++) begin
        request_state[p]      = REQUEST_IDLE;
        request_since[p]      = 0;
        request_first[p]      = 0;
        last_decision_port[p] = -1000;
        last_kind[p]          = KIND_NONE;
      end
      reset_core();
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string text);
      errors++;
      if (reported < 40) begin
        reported++;
        $display("MISMATCH cycle %0d: %s", cycle, text);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Time
    // ------------------------------------------------------------------------

    function void record_time(longint at_cycle, longint time_u);
      cycle                           = at_cycle;
      time_ring[at_cycle % TIME_RING] = time_u;
    endfunction

    function longint time_at(longint at_cycle);
      return time_ring[at_cycle % TIME_RING];
    endfunction

    // A 32-bit time written at a given cycle, placed on the unwrapped time line
    function longint unwrap(logic [31:0] value, longint at_cycle);
      longint      now;
      logic [31:0] ahead;
      now   = time_at(at_cycle);
      ahead = value - now[31:0];
      return now + longint'(ahead);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void reset_core();
      enabled    = 0;
      lead_ns    = 128;
      prior_lead = 128;
      older_lead = 128;
      lead_until = -1000;
      foreach (queue_limit[q])
        queue_limit[q] = 32;
      for (int p = 0; p < PORTS; p++) begin
        list_length[p]    = 1;
        length_written[p] = 1;
        rewrite_until[p]  = -1000;
        base_time[p]      = '0;
        list_running[p] = 0;
        list_closed[p]  = 0;
        list_unknown[p] = 0;
        list_start[p]   = 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        frames[q].delete();
        removal_cycle[q] = -1000;
      end
      queued_total = 0;
      maybe_total  = 0;
      returns.delete();
      early_returns.delete();
      foreach (handle_state[h])
        if (handle_state[h] == HANDLE_QUEUED || handle_state[h] == HANDLE_RETURNING)
          handle_state[h] = HANDLE_FREE;
    endfunction

    // Handles that an interrupted drop or the return buffer may still deliver
    function void core_reset(longint at_cycle);
      foreach (returns[i])
        handle_state[returns[i].handle] = HANDLE_STALE;
      for (int q = 0; q < QUEUES; q++)
        if (frames[q].size() > 0)
          handle_state[frames[q][0].handle] = HANDLE_STALE;
      for (int q = 0; q < QUEUES; q++)
        foreach (frames[q][i])
          if (frames[q][i].maybe_discard)
            handle_state[frames[q][i].handle] = HANDLE_STALE;
      foreach (last_event[s])
        if (count_known[s] && at_cycle - last_event[s] <= 16)
          count_slack[s] = 2;
      reset_core();
      for (int p = 0; p < PORTS; p++)
        request_state[p] = REQUEST_IDLE;
    endfunction

    // Queues are destroyed and nothing is returned
    function void bist_cleared();
      foreach (returns[i])
        handle_state[returns[i].handle] = HANDLE_STALE;
      for (int q = 0; q < QUEUES; q++) begin
        foreach (frames[q][i])
          handle_state[frames[q][i].handle] = HANDLE_FREE;
        frames[q].delete();
      end
      returns.delete();
      queued_total = 0;
      maybe_total  = 0;
      enabled      = 0;
    endfunction

    function void release_stale();
      foreach (handle_state[h])
        if (handle_state[h] == HANDLE_STALE)
          handle_state[h] = HANDLE_FREE;
    endfunction

    // ------------------------------------------------------------------------
    // Register writes, applied when acknowledged
    // ------------------------------------------------------------------------

    // Cycles for which a rewritten entry may still be in use: one list cycle
    // and a search of the whole list, as the engine reads one entry in four
    function longint rewrite_cycles(int p);
      longint list_cycle;
      list_cycle = 0;
      for (int k = 0; k < list_length[p]; k++)
        list_cycle += longint'(gate_interval[p][k]) + longint'(prior_interval[p][k]);
      return longint'(real'(list_cycle) / period_ns) +
             (2 * list_length[p] + 2) * READ_CYCLES + GATE_LAG_CYCLES + NOW_CYCLES;
    endfunction

    // A LEAD write requested before the last one has settled leaves three
    // values that decisions may still use: the one before the last write,
    // the last write's and the new one.
    function void take_lead(bit settled, int unsigned value);
      older_lead = settled ? lead_ns : prior_lead;
      prior_lead = lead_ns;
      lead_ns    = value;
    endfunction

    // Between request and acknowledge the block may use the old or the new value
    function void register_request(logic [11:0] address, logic [31:0] data,
                                   logic [31:0] staged, longint at_cycle);
      int p;
      int e;
      if (address == 12'h003) begin
        take_lead(at_cycle > lead_until, data[15:0]);
        lead_until = at_cycle + 64'd1000000;
      end
      else if (address >= 12'h800 && address < 12'hA00 && address[0]) begin
        e = (address - 12'h800) >> 1;
        if (at_cycle > limit_until[e])
          prior_limit[e] = stream_limit[e];
        stream_limit[e] = staged[29:0];
        limit_until[e]  = at_cycle + 64'd1000000;
      end
      else if (address >= 12'h400 && address < 12'h800 && address[0]) begin
        p = (address - 12'h400) >> 7;
        e = ((address - 12'h400) & 12'h07F) >> 1;
        if (enabled && list_running[p] && e < list_length[p]) begin
          if (at_cycle > rewrite_until[p]) begin
            prior_interval[p] = gate_interval[p];
            prior_bits[p]     = gate_bits[p];
          end
          gate_interval[p][e] = staged[29:0];
          gate_bits[p][e]     = data[7:0];
          rewrite_until[p]    = at_cycle + 64'd1000000;
        end
      end
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data,
                                 logic [31:0] staged, longint at_cycle,
                                 longint request_cycle = -1);
      int p;
      int e;
      int s;
      if (request_cycle < 0)
        request_cycle = at_cycle;
      if (address == 12'h002) begin
        if (data[0] && !enabled) begin
          for (p = 0; p < PORTS; p++)
            start_list(p, base_time[p], at_cycle);
        end
        enabled = data[0];
      end
      else if (address == 12'h003) begin
        if (request_cycle > lead_until)
          take_lead(1, data[15:0]);
        else
          lead_ns = data[15:0];
        lead_until = at_cycle + WRITE_SETTLE;
      end
      else if (address >= 12'h010 && address < 12'h020) begin
        p = (address - 12'h010) >> 1;
        if (address[0] == 1'b0) begin
          base_time[p] = data;
          if (enabled)
            start_list(p, data, at_cycle);
        end
        else begin
          // Takes effect when the list is next started
          length_written[p] = data[6:0];
        end
      end
      else if (address >= 12'h040 && address < 12'h080) begin
        queue_limit[address - 12'h040] = data[11:0];
      end
      else if (address >= 12'h400 && address < 12'h800 && address[0]) begin
        p = (address - 12'h400) >> 7;
        e = ((address - 12'h400) & 12'h07F) >> 1;
        gate_interval[p][e] = staged[29:0];
        gate_bits[p][e]     = data[7:0];
        if (rewrite_until[p] > at_cycle)
          rewrite_until[p] = at_cycle + rewrite_cycles(p);
      end
      else if (address >= 12'h800 && address < 12'hA00 && address[0]) begin
        s = (address - 12'h800) >> 1;
        if (request_cycle > limit_until[s])
          prior_limit[s] = stream_limit[s];
        stream_limit[s] = staged[29:0];
        limit_known[s]  = 1;
        limit_until[s]  = at_cycle;
      end
      else if (address >= 12'hA00 && address < 12'hB00) begin
        s = address - 12'hA00;
        sent_count[s] = data;
        count_written(s, request_cycle, at_cycle);
      end
      else if (address >= 12'hB00 && address < 12'hC00) begin
        s = address - 12'hB00;
        dropped_count[s] = data;
        count_written(s, request_cycle, at_cycle);
      end
    endfunction

    // An update that meets the write may land on the old or the new value
    function void count_written(int s, longint request_cycle, longint at_cycle);
      count_known[s] = 1;
      count_slack[s] = 0;
      for (int dropped = 0; dropped < 2; dropped++)
        foreach (count_watch[2 * s + dropped][i])
          if (count_watch[2 * s + dropped][i] >= request_cycle - WRITE_SETTLE)
            count_slack[s]++;
      slack_until[s] = at_cycle + WRITE_SETTLE;
    endfunction

    function void start_list(int p, logic [31:0] start, longint at_cycle);
      longint lead;
      list_length[p]   = length_written[p];
      rewrite_until[p] = -1000;
      list_start[p]   = unwrap(start, at_cycle);
      list_running[p] = 1;
      list_closed[p]  = 0;
      list_unknown[p] = 0;
      lead            = list_start[p] - time_at(at_cycle);
      if (lead < 4000 || lead >= (64'd1 << 30))
        fail($sformatf("bench error: port %0d list starts %0d ns after its write", p, lead));
    endfunction

    function void time_step();
      for (int q = 0; q < QUEUES; q++)
        foreach (frames[q][i])
          frames[q][i].expired = 1;
      for (int p = 0; p < PORTS; p++)
        list_closed[p] = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Gate lists
    // ------------------------------------------------------------------------

    // Every time of a started list is found within 2L - 1 reads
    function bit settled(int p, longint gate_time);
      longint search_ns;
      search_ns = longint'(real'((2 * list_length[p] - 1) * READ_CYCLES + GATE_LAG_CYCLES) * period_ns);
      return gate_time >= list_start[p] + SETTLE_NS && gate_time >= list_start[p] + search_ns;
    endfunction

    function logic [29:0] interval_of(int p, int e);
      return use_prior ? prior_interval[p][e] : gate_interval[p][e];
    endfunction

    function bit opens(int p, int e, int c);
      return use_prior ? prior_bits[p][e][c] : gate_bits[p][e][c];
    endfunction

    // Class c of port p as the list stands at gate_time. recent is set when the
    // class closed so shortly before that its engine may still be searching
    // for the end of the run that followed.
    function void gate_class(int p, longint gate_time, int c,
                             output bit open, output bit bounded,
                             output longint window_end, output longint next_open,
                             output bit recent);
      longint list_cycle;
      longint offset;
      longint start;
      longint closing;
      longint search_ns;
      int     entry;
      int     k;
      int     n;
      open       = 0;
      bounded    = 0;
      recent     = 0;
      window_end = 0;
      next_open  = 0;
      if (!enabled || !list_running[p] || list_closed[p] || gate_time < list_start[p])
        return;

      list_cycle = 0;
      for (k = 0; k < list_length[p]; k++)
        list_cycle += longint'(interval_of(p, k));
      offset = (gate_time - list_start[p]) % list_cycle;
      start  = gate_time - offset;
      entry  = 0;
      while (offset >= longint'(interval_of(p, entry))) begin
        offset -= longint'(interval_of(p, entry));
        start  += longint'(interval_of(p, entry));
        entry++;
      end
      if (!opens(p, entry, c))
        return;
      open = 1;

      window_end = start;
      k          = entry;
      n          = 0;
      while (opens(p, k, c) && n < list_length[p]) begin
        window_end += longint'(interval_of(p, k));
        k           = (k + 1) % list_length[p];
        n++;
      end
      if (n == list_length[p])
        return;
      bounded = 1;

      next_open = window_end;
      while (!opens(p, k, c)) begin
        next_open += longint'(interval_of(p, k));
        k          = (k + 1) % list_length[p];
      end

      // Back to the start of this run, then over the closed entries before it
      closing = start;
      k       = entry;
      while (opens(p, (k + list_length[p] - 1) % list_length[p], c)) begin
        k        = (k + list_length[p] - 1) % list_length[p];
        closing -= longint'(interval_of(p, k));
      end
      while (!opens(p, (k + list_length[p] - 1) % list_length[p], c)) begin
        k        = (k + list_length[p] - 1) % list_length[p];
        closing -= longint'(interval_of(p, k));
      end
      search_ns = longint'(real'(list_length[p] * READ_CYCLES + GATE_LAG_CYCLES) * period_ns);
      recent    = closing >= list_start[p] && gate_time - closing < search_ns;
    endfunction

    // ------------------------------------------------------------------------
    // Decision rule
    // ------------------------------------------------------------------------

    function decision_t make_decision(logic [1:0] kind, int p, int c, frame_t head);
      decision_t decision;
      decision.kind          = kind;
      decision.port          = p;
      decision.traffic_class = (kind == KIND_NONE) ? 3'd0 : 3'(c);
      decision.handle        = (kind == KIND_NONE) ? 12'd0 : head.handle;
      decision.length        = (kind == KIND_NONE) ? 11'd0 : head.length;
      return decision;
    endfunction

    function void add_option(ref decision_t options[$], input decision_t decision);
      foreach (options[i])
        if (options[i] == decision)
          return;
      options.push_back(decision);
    endfunction

    // One reading of the rule: heads[c] < 0 means class c shows no head
    function void judge(int p, longint now, longint gate_time, int heads[CLASSES],
                        ref decision_t options[$]);
      frame_t      head;
      frame_t      empty;
      bit          open;
      bit          bounded;
      bit          fits;
      bit          outlives;
      bit          past;
      bit          marked;
      bit          loose;
      bit          recent;
      longint      window_end;
      longint      next_open;
      logic [31:0] now32;
      logic [31:0] finish;
      logic [31:0] end32;
      logic [31:0] open32;
      empty = '{default: 0};
      loose = force_loose || !settled(p, gate_time);
      now32 = now[31:0];
      for (int c = CLASSES - 1; c >= 0; c--) begin
        if (heads[c] < 0)
          continue;
        head = frames[p * CLASSES + c][heads[c]];
        gate_class(p, gate_time, c, open, bounded, window_end, next_open, recent);
        if (!open)
          continue;
        end32    = window_end[31:0];
        open32   = next_open[31:0];
        finish   = now32 + lead_eval + (32'(head.length) + 32'd20) * 32'd8;
        if (old_limits[c] && head.two_deadlines) begin
          head.deadline         = head.other_deadline;
          head.late_at_transfer = head.late_other;
        end
        fits     = !bounded || $signed(finish - end32) <= 0;
        past     = $signed(now32 - head.deadline) > 0;
        marked   = head.expired ||
                   (past && head.late_at_transfer && judged_cycle - head.transfer > SWEEP_CYCLES);
        outlives = marked || (bounded && $signed(open32 - head.deadline) > 0);
        if (!fits && !outlives) begin
          // The sweep may already have set the expired bit of a late head
          if (past && bounded)
            add_option(options, make_decision(KIND_DROP, p, c, head));
          continue;
        end
        add_option(options, make_decision(fits ? KIND_SEND : KIND_DROP, p, c, head));
        if (!loose && !recent)
          return;
      end
      add_option(options, make_decision(KIND_NONE, p, 0, empty));
    endfunction

    // Every outcome allowed for port p at cycle d
    function void options_for(int p, longint d, decision_t want, ref decision_t options[$],
                              output bit decidable);
      int     choices [CLASSES][$];
      int     heads   [CLASSES];
      int     pick    [CLASSES];
      int     q;
      bit     any;
      bit     ended;
      bit     done;
      bit     rewritten;
      bit     relead;
      bit     wanted;
      bit     free;
      logic [7:0] either;
      logic [7:0] old_classes;
      decision_t  found [$];
      frame_t     candidate;
      longint now;
      longint lagged;
      frame_t empty;
      empty     = '{default: 0};
      decidable = 1;
      options.delete();
      limit_old_seen.delete();
      limit_new_seen.delete();
      judged_cycle = d;
      now   = time_at(d - NOW_CYCLES);
      lagged = time_at(d - NOW_CYCLES - GATE_LAG_CYCLES);

      // Possible heads per class: young frames may be unseen, raced ones may be gone
      any = 0;
      for (int c = 0; c < CLASSES; c++) begin
        q     = p * CLASSES + c;
        ended = 0;
        choices[c].delete();
        foreach (frames[q][i]) begin
          choices[c].push_back(i);
          if (d - frames[q][i].transfer < ELIGIBLE_CYCLES)
            break;
          if (!frames[q][i].maybe_discard) begin
            ended = 1;
            break;
          end
        end
        if (!ended)
          choices[c].push_back(-1);
        if (choices[c][0] >= 0)
          any = 1;
      end

      if (!enabled || !any) begin
        options.push_back(make_decision(KIND_NONE, p, 0, empty));
        return;
      end
      if (list_unknown[p]) begin
        decidable = 0;
        return;
      end

      // A rewritten entry or LEAD may be taken old or new, and the engine may
      // be searching again after a rewrite
      rewritten = d <= rewrite_until[p];
      relead    = d <= lead_until;
      for (int c = 0; c < CLASSES; c++)
        pick[c] = 0;
      done = 0;
      while (!done) begin
        either = '0;
        for (int c = 0; c < CLASSES; c++) begin
          heads[c] = choices[c][pick[c]];
          if (heads[c] >= 0 && frames[p * CLASSES + c][heads[c]].two_deadlines)
            either[c] = 1;
        end

        // Each head transferred during a limit write takes its old or its new
        // limit, independently of the others
        old_classes = either;
        forever begin
          found.delete();
          for (int version = 0; version <= int'(rewritten); version++) begin
            for (int lead = 0; lead <= (relead ? 2 : 0); lead++) begin
              use_prior   = version == 1;
              force_loose = rewritten;
              lead_eval   = (lead == 2) ? older_lead : ((lead == 1) ? prior_lead : lead_ns);
              old_limits  = old_classes;
              judge(p, now, lagged, heads, found);
              judge(p, now, now, heads, found);
            end
          end
          wanted = 0;
          foreach (found[i]) begin
            add_option(options, found[i]);
            if (found[i] == want)
              wanted = 1;
          end

          // Limits under which the seen decision is reached
          if (wanted) begin
            for (int c = 0; c < CLASSES; c++) begin
              foreach (choices[c][i]) begin
                if (choices[c][i] < 0)
                  continue;
                candidate = frames[p * CLASSES + c][choices[c][i]];
                if (!candidate.two_deadlines)
                  continue;
                free = heads[c] != choices[c][i];
                if (free || old_classes[c])
                  limit_old_seen[candidate.handle] = 1;
                if (free || !old_classes[c])
                  limit_new_seen[candidate.handle] = 1;
              end
            end
          end

          if (old_classes == '0)
            break;
          old_classes = (old_classes - 1'b1) & either;
        end
        use_prior   = 0;
        force_loose = 0;
        old_limits  = '0;
        done = 1;
        for (int c = 0; c < CLASSES; c++) begin
          if (pick[c] + 1 < choices[c].size()) begin
            pick[c]++;
            done = 0;
            break;
          end
          pick[c] = 0;
        end
      end
    endfunction

    // Gate state and heads behind a mismatch, times relative to now
    function string explain(int p, longint d);
      string  text;
      frame_t head;
      bit     open;
      bit     bounded;
      longint window_end;
      longint next_open;
      bit     recent;
      longint now;
      longint offset;
      longint list_cycle;
      now        = time_at(d - NOW_CYCLES);
      list_cycle = 0;
      for (int k = 0; k < list_length[p]; k++)
        list_cycle += longint'(gate_interval[p][k]);
      offset = (list_cycle > 0 && now >= list_start[p]) ? (now - list_start[p]) % list_cycle : -1;
      text = $sformatf("\n           list of %0d entries, cycle %0d ns, now at %0d ns into it, lead %0d",
                       list_length[p], list_cycle, offset, lead_ns);
      text = {text, "\n           entries"};
      for (int k = 0; k < list_length[p] && k < 8; k++)
        text = {text, $sformatf(" %0d:%02h", gate_interval[p][k], gate_bits[p][k])};
      if (d <= rewrite_until[p]) begin
        text = {text, "\n           before the rewrite"};
        for (int k = 0; k < list_length[p] && k < 8; k++)
          text = {text, $sformatf(" %0d:%02h", prior_interval[p][k], prior_bits[p][k])};
      end
      for (int c = CLASSES - 1; c >= 0; c--) begin
        if (frames[p * CLASSES + c].size() == 0)
          continue;
        head = frames[p * CLASSES + c][0];
        gate_class(p, now, c, open, bounded, window_end, next_open, recent);
        text = {text, $sformatf("\n           class %0d head %03h length %0d age %0d cycles, deadline %0d, expired %b, open %b",
                                c, head.handle, head.length, d - head.transfer,
                                $signed(head.deadline - now[31:0]), head.expired, open)};
        if (head.two_deadlines)
          text = {text, $sformatf(", deadline under the old limit %0d",
                                  $signed(head.other_deadline - now[31:0]))};
        if (open && bounded)
          text = {text, $sformatf(", window end %0d, next open %0d", window_end - now, next_open - now)};
        if (open && !bounded)
          text = {text, ", no window end"};
      end
      return text;
    endfunction

    // ------------------------------------------------------------------------
    // Requests and decisions
    // ------------------------------------------------------------------------

    function void request_sample(logic [7:0] level, longint at_cycle);
      for (int p = 0; p < PORTS; p++) begin
        if (level[p]) begin
          if (request_state[p] == REQUEST_IDLE) begin
            request_state[p] = REQUEST_LIVE;
            request_since[p] = at_cycle;
            request_first[p] = 1;
          end
        end
        else begin
          request_state[p] = REQUEST_IDLE;
        end
      end
    endfunction

    function void decision(decision_t seen, longint d);
      decision_t options[$];
      bit        decidable;
      bit        matched;
      bit        uncontended;
      int        p;
      int        q;
      int        index;
      string     text;
      p = seen.port;

      if (seen.kind == 2'd3)
        fail($sformatf("tx_kind 3 on port %0d", p));
      if (d - last_decision < ISSUE_CYCLES)
        fail($sformatf("decisions %0d cycles apart", d - last_decision));
      last_decision = d;

      uncontended = 1;
      for (int other = 0; other < PORTS; other++)
        if (other != p && request_state[other] == REQUEST_LIVE)
          uncontended = 0;

      if (request_state[p] != REQUEST_LIVE)
        fail($sformatf("decision without a live request: %s", decision_text(seen)));
      else if (d - request_since[p] < FIRST_DECISION)
        fail($sformatf("decision %0d cycles after the request was first sampled: %s",
                       d - request_since[p], decision_text(seen)));

      if (request_state[p] == REQUEST_LIVE && measure_latency && uncontended) begin
        if (request_first[p] && d - request_since[p] > worst_first)
          worst_first = d - request_since[p];
        if (!request_first[p] && last_kind[p] == KIND_DROP &&
            d - last_decision_port[p] > worst_after_drop)
          worst_after_drop = d - last_decision_port[p];
      end
      request_first[p]      = 0;
      last_decision_port[p] = d;
      last_kind[p]          = seen.kind;
      if (seen.kind != KIND_DROP)
        request_state[p] = REQUEST_ANSWERED;

      decisions++;
      options_for(p, d, seen, options, decidable);
      if (!decidable) begin
        fail($sformatf("bench cannot decide port %0d while its list is rewritten: %s",
                       p, decision_text(seen)));
      end
      else begin
        matched = 0;
        foreach (options[i])
          if (options[i] == seen)
            matched = 1;
        if (!matched) begin
          text = "";
          foreach (options[i])
            text = {text, "\n           allowed ", decision_text(options[i])};
          fail($sformatf("decision %s at now %0d is not allowed:%s%s",
                         decision_text(seen), time_at(d - NOW_CYCLES), text, explain(p, d)));
        end
        else begin
          settle_limits(p);
        end
      end

      case (seen.kind)
        KIND_NONE: nones++;
        KIND_SEND: sends++;
        KIND_DROP: drops++;
        default: ;
      endcase
      if (seen.kind != KIND_SEND && seen.kind != KIND_DROP)
        return;

      // Apply what was seen, allowed or not, to stay in step
      q     = p * CLASSES + seen.traffic_class;
      index = -1;
      foreach (frames[q][i]) begin
        if (frames[q][i].handle == seen.handle) begin
          index = i;
          break;
        end
        if (!frames[q][i].maybe_discard)
          break;
      end
      if (index < 0) begin
        fail($sformatf("%s names no head of queue %0d", decision_text(seen), q));
        return;
      end
      for (int i = 0; i < index; i++)
        resolve_discard(q, 0, d, 1);
      remove_frame(q, seen.kind, d);
    endfunction

    // A head whose limit only one choice explains keeps that limit from now on
    function void settle_limits(int p);
      int     q;
      int     handle;
      bit     old_seen;
      bit     new_seen;
      for (int c = 0; c < CLASSES; c++) begin
        q = p * CLASSES + c;
        foreach (frames[q][i]) begin
          if (!frames[q][i].two_deadlines)
            continue;
          handle   = frames[q][i].handle;
          old_seen = limit_old_seen.exists(handle);
          new_seen = limit_new_seen.exists(handle);
          if (old_seen == new_seen)
            continue;
          if (old_seen) begin
            frames[q][i].deadline         = frames[q][i].other_deadline;
            frames[q][i].late_at_transfer = frames[q][i].late_other;
          end
          frames[q][i].two_deadlines = 0;
        end
      end
    endfunction

    function void watch(logic [7:0] stream, bit dropped, longint at_cycle);
      int index;
      index = 2 * stream + dropped;
      last_event[stream] = at_cycle;
      if (at_cycle <= slack_until[stream])
        count_slack[stream]++;
      if (count_watch[index].size() < 65536)
        count_watch[index].push_back(int'(at_cycle));
    endfunction

    function void owe(logic [11:0] handle, longint at_cycle, bit discard);
      return_t entry;
      int      index;
      entry.handle  = handle;
      entry.cycle   = at_cycle;
      entry.discard = discard;
      handle_state[handle] = HANDLE_RETURNING;
      index = returns.size();
      while (index > 0 && returns[index - 1].cycle > at_cycle)
        index--;
      returns.insert(index, entry);
    endfunction

    function void remove_frame(int q, logic [1:0] kind, longint d);
      frame_t frame;
      frame = frames[q][0];
      frames[q].delete(0);
      queued_total--;
      removal_cycle[q] = d;
      if (kind == KIND_SEND) begin
        sent_count[frame.stream]++;
        handle_state[frame.handle] = HANDLE_FREE;
        watch(frame.stream, 0, d);
      end
      else begin
        dropped_count[frame.stream]++;
        watch(frame.stream, 1, d);
        foreach (early_returns[i])
          if (early_returns[i].handle == frame.handle) begin
            early_returns.delete(i);
            handle_state[frame.handle] = HANDLE_FREE;
            return;
          end
        owe(frame.handle, d, 0);
      end
    endfunction

    // A frame that met a limit race turns out to have been discarded
    function void resolve_discard(int q, int index, longint at_cycle, bit owed);
      frame_t frame;
      frame = frames[q][index];
      frames[q].delete(index);
      queued_total--;
      maybe_total--;
      dropped_count[frame.stream]++;
      discards++;
      watch(frame.stream, 1, frame.transfer);
      if (owed)
        owe(frame.handle, frame.transfer, 1);
      else
        handle_state[frame.handle] = HANDLE_FREE;
    endfunction

    // ------------------------------------------------------------------------
    // Enqueue
    // ------------------------------------------------------------------------

    function void enqueue(logic [11:0] handle, logic [10:0] length, logic [31:0] timestamp,
                          logic [7:0] stream, logic [5:0] queue, longint at_cycle);
      frame_t frame;
      int     held;
      int     sure;
      enqueues++;
      if (!limit_known[stream])
        fail($sformatf("bench error: stream %0d enqueued with no limit written", stream));
      if (handle_state[handle] != HANDLE_OFFERED)
        fail($sformatf("bench error: handle %03h offered twice", handle));
      frame.handle           = handle;
      frame.length           = length;
      frame.stream           = stream;
      frame.deadline         = timestamp + 32'(stream_limit[stream]);
      frame.other_deadline   = timestamp + 32'(prior_limit[stream]);
      frame.two_deadlines    = at_cycle <= limit_until[stream];
      frame.transfer         = at_cycle;
      frame.expired          = 0;
      frame.late_at_transfer = $signed(32'(time_at(at_cycle)) - frame.deadline) > 0;
      frame.late_other       = $signed(32'(time_at(at_cycle)) - frame.other_deadline) > 0;
      frame.maybe_discard    = 0;

      held = frames[queue].size();
      sure = 0;
      foreach (frames[queue][i])
        if (!frames[queue][i].maybe_discard)
          sure++;

      if (held < int'(queue_limit[queue])) begin
        frames[queue].push_back(frame);
        queued_total++;
        handle_state[handle] = HANDLE_QUEUED;
        last_event[stream]   = at_cycle;
      end
      else if (sure > 0 && sure <= int'(queue_limit[queue])) begin
        // A decision on this queue may already have made room inside the block
        frame.maybe_discard = 1;
        frames[queue].push_back(frame);
        queued_total++;
        maybe_total++;
        handle_state[handle] = HANDLE_QUEUED;
        last_event[stream]   = at_cycle;
      end
      else begin
        dropped_count[stream]++;
        discards++;
        owe(handle, at_cycle, 1);
        watch(stream, 1, at_cycle);
      end
    endfunction

    // A race settles as a discard once no decision on the queue came near it
    function void settle_races(longint at_cycle);
      while (early_returns.size() > 0 && at_cycle - early_returns[0].cycle > RACE_CYCLES) begin
        fail($sformatf("handle %03h returned on free_ with no drop reported; the model holds it queued",
                       early_returns[0].handle));
        handle_state[early_returns[0].handle] = HANDLE_FREE;
        void'(early_returns.pop_front());
      end
      if (maybe_total == 0)
        return;
      for (int q = 0; q < QUEUES; q++) begin
        for (int i = frames[q].size() - 1; i >= 0; i--) begin
          if (!frames[q][i].maybe_discard)
            continue;
          if (at_cycle - frames[q][i].transfer < RACE_CYCLES)
            continue;
          if (removal_cycle[q] > frames[q][i].transfer)
            continue;
          resolve_discard(q, i, at_cycle, 1);
        end
      end
    endfunction

    function int depth(int q);
      return frames[q].size();
    endfunction

    // Prefetched heads per queue that explain a FREE_SLOTS reading, 0 if any would, -1 if none
    function int heads_held(int free_slots);
      int held;
      if (queued_total == 0)
        return (free_slots == SLOTS) ? 0 : -1;
      for (int heads = 1; heads <= 4; heads++) begin
        held = 0;
        for (int q = 0; q < QUEUES; q++)
          if (frames[q].size() > heads)
            held += frames[q].size() - heads;
        if (free_slots == SLOTS - held)
          return heads;
      end
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Handle return
    // ------------------------------------------------------------------------

    function void returned(logic [11:0] handle, longint at_cycle);
      int index;
      index = -1;
      foreach (returns[i])
        if (returns[i].handle == handle) begin
          index = i;
          break;
        end

      if (index < 0) begin
        for (int q = 0; q < QUEUES; q++)
          foreach (frames[q][i])
            if (frames[q][i].handle == handle && frames[q][i].maybe_discard) begin
              resolve_discard(q, i, at_cycle, 0);
              return;
            end
        if (handle_state[handle] == HANDLE_STALE) begin
          handle_state[handle] = HANDLE_FREE;
          return;
        end
        // A drop can leave on free_ before tx_ reports it
        if (handle_state[handle] == HANDLE_QUEUED) begin
          early_returns.push_back('{handle: handle, cycle: at_cycle, discard: 0});
          return;
        end
        fail($sformatf("handle %03h returned on free_ but not discarded (state %s)",
                       handle, handle_state[handle].name()));
        return;
      end

      for (int i = 0; i < index; i++)
        if (returns[i].discard == returns[index].discard ||
            returns[index].cycle - returns[i].cycle > ORDER_CYCLES)
          fail($sformatf("handle %03h returned ahead of %03h", handle, returns[i].handle));
      returns.delete(index);
      handle_state[handle] = HANDLE_FREE;
    endfunction

    function void check_return_space();
      if (returns.size() > RETURN_DEPTH)
        fail($sformatf("%0d handles owed on free_, more than the return buffer holds",
                       returns.size()));
    endfunction

    // ------------------------------------------------------------------------
    // Bench support
    // ------------------------------------------------------------------------

    function int take_handle(logic [11:0] preferred);
      int handle;
      handle = preferred;
      for (int i = 0; i < HANDLES; i++) begin
        if (handle_state[handle] == HANDLE_FREE) begin
          handle_state[handle] = HANDLE_OFFERED;
          return handle;
        end
        handle = (handle + 1) % HANDLES;
      end
      return -1;
    endfunction

    // A count read is whole when it lies between the counts around the access
    function void count_read_check(int stream, bit dropped, logic [31:0] value,
                                   logic [31:0] base, longint first, longint last);
      int index;
      int low;
      int high;
      index = 2 * stream + dropped;
      low   = 0;
      high  = 0;
      foreach (count_watch[index][i]) begin
        if (count_watch[index][i] <= first - 16)
          low++;
        if (count_watch[index][i] <= last + 16)
          high++;
      end
      if ((value - base) < 32'(low) || (value - base) > 32'(high))
        fail($sformatf("%s count of stream %0d read %08h during traffic, outside %08h to %08h",
                       dropped ? "dropped" : "sent", stream, value, base + low, base + high));
    endfunction

  endclass

endpackage
