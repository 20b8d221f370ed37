// ----------------------------------------------------------------------------
// gate_engine.sv   Gate list walk and window times of one port
// ----------------------------------------------------------------------------

module gate_engine
  import yoakum_qm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_enable,

  input  logic [3:0]                         phase,
  input  logic                               stop,
  input  logic                               restart,
  input  logic [TIME_BITS-1:0]               base_time,
  input  logic [6:0]                         list_length,

  // List reads, one slot in four
  output logic                               read_request,
  output logic [5:0]                         read_entry,
  input  logic                               read_grant,
  input  logic [CLASSES-1:0]                 read_gates,
  input  logic                               entry_written,
  input  logic [5:0]                         written_entry,

  // Adder and comparator shared by the engines of one memory
  output logic [TIME_BITS-1:0]               read_start,
  input  logic [TIME_BITS-1:0]               entry_end,
  output logic [TIME_BITS-1:0]               current_end,
  input  logic                               due,

  output logic [CLASSES-1:0]                 gate_open,
  output logic [CLASSES-1:0]                 gate_always_open,
  output logic [CLASSES-1:0]                 gate_end_found,
  output logic [CLASSES-1:0][TIME_BITS-1:0]  gate_end,
  output logic [CLASSES-1:0][TIME_BITS-1:0]  gate_next_open
);

  localparam logic [1:0] READ_NONE     = 2'd0;
  localparam logic [1:0] READ_PREFETCH = 2'd1;
  localparam logic [1:0] READ_WALK     = 2'd2;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Current entry and the one after it
  logic                          running;
  logic [5:0]                    last_entry;
  logic [5:0]                    next_entry;
  logic [CLASSES-1:0]            current_gates;
  logic                          next_valid;
  logic [CLASSES-1:0]            next_gates;
  logic [TIME_BITS-1:0]          next_end;

  // Look-ahead walk
  logic [5:0]                    walk_entry;
  logic [TIME_BITS-1:0]          walk_time;
  logic [CLASSES-1:0]            walk_gates;
  logic signed [7:0]             walk_lead;    // at most 127, two cycles of 64
  logic [1:0]                    read_kind;
  logic                          reload;
  logic [5:0]                    rewritten_entry;
  logic                          refresh;
  logic                          filled;
  logic                          visited;

  // Whole-list pass for classes that never change
  logic [5:0]                    pass_count;
  logic                          pass_done;
  logic [CLASSES-1:0]            open_in_all;
  logic [CLASSES-1:0]            open_in_any;
  logic [CLASSES-1:0][1:0]       pass_transitions;
  logic [CLASSES-1:0]            pass_first_gates;
  logic                          pass_closing;

  // List cycle, for classes with one open run per cycle
  logic [TIME_BITS-1:0]          cycle_time;
  logic                          cycle_valid;
  logic                          cycle_closing;
  logic [1:0]                    cycle_settling;
  logic [TIME_BITS-1:0]          cycle_left;
  logic                          cycle_carry;
  logic [TIME_BITS-1:0]          copy_time;
  logic                          current_checked;
  logic [TIME_BITS-1:0]          cycle_sum;

  // Per class
  logic [CLASSES-1:0]            end_found;
  logic [CLASSES-1:0]            next_found;
  logic [CLASSES-1:0][2:0]       seen;
  logic [CLASSES-1:0]            lost;
  logic                          set_back;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  function automatic logic [1:0] count_limit(input logic [1:0] count,
                                             input logic       first,
                                             input logic       second);
    logic [2:0] sum;
    sum = 3'(count) + 3'(first) + 3'(second);
    return (sum > 3'd3) ? 2'd3 : sum[1:0];
  endfunction

  logic                          slot_phase;
  logic                          sweep_phase;
  logic                          advance_phase;
  logic                          slot_ahead;
  logic                          start;
  logic                          fill;
  logic                          visit_next;
  logic                          visit;
  logic                          visit_ahead;
  logic                          advance;
  logic                          sweep;
  logic [CLASSES-1:0]            passed;
  logic [CLASSES-1:0]            consumed;
  logic [CLASSES-1:0]            settled;
  logic                          demand;
  logic                          prefetch_wanted;
  logic [5:0]                    walk_step;
  logic [5:0]                    next_step;
  logic                          pass_restart;
  logic                          pass_last;
  logic [CLASSES-1:0]            pass_wrap;
  logic [CLASSES-1:0]            pass_inner;
  logic [CLASSES-1:0]            single_run;
  logic [CLASSES-1:0]            copy_end;
  logic [CLASSES-1:0]            copy_next;
  logic                          copying;
  logic                          refreshing;
  logic [CLASSES-1:0]            load_end;
  logic [CLASSES-1:0]            load_next;
  logic [TIME_BITS-1:0]          entry_start;

  assign slot_phase    = phase[0];
  assign sweep_phase   = phase[1];
  assign advance_phase = phase[2];
  assign slot_ahead    = phase[3];

  // The next walk read is issued while the last one is processed. Its data is
  // dropped once nothing wants it, because an extra visit can pass a
  // transition that a class still needs and cost it a sweep.
  assign start       = restart & ~stop;
  assign fill        = running & slot_phase & (read_kind == READ_PREFETCH);
  assign advance     = running & advance_phase & next_valid & due;

  // A visit is decided in the cycle before the slot, where nothing but a
  // start or a stop changes the state it depends on.
  assign visit_next  = running & slot_ahead & ~stop & ~restart & (read_kind == READ_WALK) & demand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit       <= 1'b0;
      visit_ahead <= 1'b0;
    end else begin
      visit       <= visit_next;
      visit_ahead <= visit_next & ~walk_lead[7];
    end
  end

  // A class that lost the transition it needs is swept at once. A sweep that
  // sets back other classes' search is allowed once until the walk has no
  // work, so that closings in quick succession cannot restart a long search
  // for ever. The first pass after a start or rewrite runs to its end
  // first, so that the list cycle is always measured.
  assign sweep = running & sweep_phase
               & (reload | ((|lost) & pass_done & ~(demand & set_back)));

  assign passed   = walk_gates ^ read_gates;
  assign consumed = current_gates ^ next_gates;
  assign settled  = {CLASSES{pass_done}} & (open_in_all | ~open_in_any);
  assign demand   = |(~lost & ~(end_found & next_found) & ~settled) | ~pass_done;

  // The pass counts transitions between its own entries and across the wrap
  // from its last entry to its first, so that a pass started from the closed
  // state before the base time counts the list alone.
  assign pass_restart = sweep & (reload | ~pass_done);
  assign pass_last    = pass_count == last_entry;
  assign pass_inner   = (pass_count == 6'd0) ? '0 : passed;
  assign pass_wrap    = !pass_last ? '0
                      : (read_gates ^ ((pass_count == 6'd0) ? read_gates : pass_first_gates));

  assign walk_step = (walk_entry == last_entry) ? 6'd0 : walk_entry + 6'd1;
  assign next_step = (next_entry == last_entry) ? 6'd0 : next_entry + 6'd1;

  // Read request
  assign prefetch_wanted = ~next_valid & ~fill;
  assign read_request    = running & slot_phase & (prefetch_wanted | demand);
  assign read_entry      = prefetch_wanted ? next_entry
                         : (visit ? walk_step : walk_entry);

  // A refresh loads the current end as the bound, a visit the walk position
  // and a copy the consumed transition's time plus the list cycle. A copy
  // comes at an advance, where the refresh that follows a sweep would load
  // too. That refresh is left out, because the advance's own refresh in the
  // next cycle loads a later bound anyway.
  assign entry_start = copying ? copy_time : (refresh ? current_end : walk_time);

  // Start of the entry read in the coming slot, valid in the cycle before
  // it, where read_kind, current_end and walk_time already hold their slot
  // values.
  assign read_start = (read_kind == READ_PREFETCH) ? current_end : walk_time;

  // --------------------------------------------------------------------------
  // Current entry
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      last_entry    <= 6'd0;
      next_entry    <= 6'd0;
      current_gates <= '0;
      next_valid    <= 1'b0;
      next_gates    <= '0;
    end else if (stop) begin
      running       <= 1'b0;
      current_gates <= '0;
      next_valid    <= 1'b0;
    end else if (start) begin
      running       <= 1'b1;
      next_entry    <= 6'd0;
      current_gates <= '0;
      next_valid    <= 1'b0;
      if (list_length == 7'd0) begin
        last_entry <= 6'd0;
      end else if (list_length[6]) begin
        last_entry <= 6'd63;
      end else begin
        last_entry <= list_length[5:0] - 6'd1;
      end
    end else if (fill) begin
      next_gates <= read_gates;
      next_valid <= 1'b1;
    end else if (advance) begin
      current_gates <= next_gates;
      next_entry    <= next_step;
      next_valid    <= 1'b0;
    end else if (sweep & reload & (rewritten_entry == next_entry)) begin
      next_valid <= 1'b0;
    end
  end

  // Gates stay closed until the list starts at its base time.
  logic current_clock;
  logic next_clock;
  logic walk_clock;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (start | advance),
    .test_enable (scan_enable),
    .gated_clk   (current_clock)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (filled),
    .test_enable (scan_enable),
    .gated_clk   (next_clock)
  );

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (sweep | visited),
    .test_enable (scan_enable),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge current_clock) begin
    current_end <= start ? base_time : next_end;
  end

  always_ff @(posedge next_clock) begin
    next_end <= entry_end;
  end

  always_ff @(posedge walk_clock) begin
    walk_time <= sweep ? current_end : entry_end;
  end

  // --------------------------------------------------------------------------
  // Walk
  // --------------------------------------------------------------------------

  // The shared adder returns an entry's end in the cycle after its data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled  <= 1'b0;
      visited <= 1'b0;
    end else begin
      filled  <= fill;
      visited <= visit;
    end
  end

  // A start reloads like a rewrite, so the first sweep places the walk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_entry      <= 6'd0;
      walk_gates      <= '0;
      walk_lead       <= 8'sd0;
      read_kind       <= READ_NONE;
      reload          <= 1'b0;
      rewritten_entry <= 6'd0;
      refresh         <= 1'b0;
      pass_count      <= 6'd0;
      pass_done       <= 1'b0;
      open_in_all     <= '1;
      open_in_any     <= '0;
      pass_transitions <= '0;
      pass_first_gates <= '0;
      set_back        <= 1'b0;
    end else if (stop) begin
      read_kind       <= READ_NONE;
      reload          <= 1'b0;
      refresh         <= 1'b0;
      pass_done       <= 1'b0;
    end else if (start) begin
      read_kind       <= READ_NONE;
      reload          <= 1'b1;
      refresh         <= 1'b1;
      pass_done       <= 1'b0;
    end else begin
      refresh         <= sweep | advance;

      // Entries beyond the running list are read only after the next
      // start, which reloads the whole list anyway.
      if (entry_written & (written_entry <= last_entry)) begin
        reload          <= 1'b1;
        rewritten_entry <= written_entry;
      end else if (sweep) begin
        reload <= 1'b0;
      end

      // Read issue
      if (slot_phase) begin
        if (read_request & read_grant) begin
          read_kind <= prefetch_wanted ? READ_PREFETCH : READ_WALK;
        end else begin
          read_kind <= READ_NONE;
        end
      end else if (sweep & (read_kind == READ_WALK)) begin
        read_kind <= READ_NONE;
      end

      // Walk position
      if (sweep) begin
        walk_entry <= next_entry;
        walk_gates <= current_gates;
        walk_lead  <= 8'sd0;
      end else if (visit) begin
        walk_entry <= walk_step;
        walk_gates <= read_gates;
        walk_lead  <= walk_lead + 8'sd1;
      end else if (advance) begin
        walk_lead <= walk_lead - 8'sd1;
      end

      // Search set back by a sweep
      if (sweep) begin
        set_back <= demand & ~reload;
      end else if (~demand) begin
        set_back <= 1'b0;
      end

      // Whole-list pass
      if (pass_restart) begin
        pass_count       <= 6'd0;
        pass_done        <= pass_done & ~reload;
        open_in_all      <= '1;
        open_in_any      <= '0;
        pass_transitions <= '0;
      end else if (visit & ~pass_done) begin
        pass_count  <= pass_count + 6'd1;
        pass_done   <= pass_last;
        open_in_all <= open_in_all & read_gates;
        open_in_any <= open_in_any | read_gates;
        if (pass_count == 6'd0) begin
          pass_first_gates <= read_gates;
        end
        for (int c = 0; c < CLASSES; c++) begin
          pass_transitions[c] <= count_limit(pass_transitions[c], pass_inner[c], pass_wrap[c]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // List cycle
  // --------------------------------------------------------------------------

  // The pass measures the list cycle as the walk time after its last entry
  // less the time at its start. A class with exactly two transitions in the
  // pass has one open run per cycle, so each of its transitions comes again
  // one cycle later, and the engine takes its window times from the consumed
  // transition instead of from the walk. The walk may long have passed those
  // times when the class closes.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      single_run[c] = cycle_valid & (pass_transitions[c] == 2'd2);
    end
  end

  // The copies wait four cycles after the pass, until copy_time holds the
  // new list cycle. The current entry at a rewrite may still hold the old
  // gates, so the transition out of it is not copied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_closing    <= 1'b0;
      cycle_closing   <= 1'b0;
      cycle_settling  <= '0;
      cycle_valid     <= 1'b0;
      current_checked <= 1'b0;
    end else if (stop | start | pass_restart) begin
      pass_closing    <= 1'b0;
      cycle_closing   <= 1'b0;
      cycle_settling  <= '0;
      cycle_valid     <= 1'b0;
      current_checked <= 1'b0;
    end else begin
      pass_closing   <= visit & ~pass_done & pass_last;
      cycle_closing  <= pass_closing;
      cycle_settling <= {cycle_settling[0], cycle_closing};
      if (cycle_settling[1]) begin
        cycle_valid <= 1'b1;
      end
      if (advance) begin
        current_checked <= 1'b1;
      end
    end
  end

  // One adder takes the list cycle at the pass's end (entry_end less the
  // start time) and otherwise the current end plus the list cycle. During
  // the pass cycle_time holds the complement of the start time, so its
  // operand needs no select, and the other operand is registered, because
  // the select's fanout and the adder did not fit one cycle (run r25's
  // place stage: -2.59 ns at cycle_time).
  always_ff @(posedge clk) begin
    cycle_left  <= pass_closing ? entry_end : current_end;
    cycle_carry <= pass_closing;
  end

  assign cycle_sum = prefix_add(cycle_left, cycle_time, cycle_carry);

  logic cycle_clock;

  clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (pass_restart | cycle_closing),
    .test_enable (scan_enable),
    .gated_clk   (cycle_clock)
  );

  always_ff @(posedge cycle_clock) begin
    cycle_time <= pass_restart ? ~current_end : cycle_sum;
  end

  // current_end holds the consumed transition's time from one advance to the
  // next, and advances come at least four cycles apart, so the sum that
  // reaches copy_time two cycles after its operands is that transition's copy
  // at the next advance.
  always_ff @(posedge clk) begin
    copy_time <= cycle_sum;
  end

  assign copy_end   = {CLASSES{advance & current_checked}} & consumed & single_run & current_gates;
  assign copy_next  = {CLASSES{advance & current_checked}} & consumed & single_run & ~current_gates;
  assign copying    = |(copy_end | copy_next);
  assign refreshing = refresh & ~copying;

  // --------------------------------------------------------------------------
  // Class transitions
  // --------------------------------------------------------------------------

  // seen counts the transitions of a class that lie after the current entry
  // and that the walk has passed, up to four. An open class stores the first
  // two, its window end and the opening after it. A closed class skips its
  // next opening and stores the two after it, so that both are ready when it
  // opens. A closing therefore needs the third and fourth, and if the walk
  // has already passed the third, the class waits for a sweep. A class with
  // one open run per cycle keeps its times found and takes copies instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_found  <= '0;
      next_found <= '0;
      seen       <= '0;
      lost       <= '0;
    end else if (stop | start) begin
      end_found  <= '0;
      next_found <= '0;
      seen       <= '0;
      lost       <= '0;
    end else if (sweep) begin
      seen <= '0;
      lost <= '0;
      if (reload) begin
        end_found  <= '0;
        next_found <= '0;
      end
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (visit_ahead & ~lost[c] & passed[c]) begin
          if (seen[c] != 3'd4) begin
            seen[c] <= seen[c] + 3'd1;
          end
          if (current_gates[c] | (seen[c] != 3'd0)) begin
            if (walk_gates[c]) begin
              end_found[c] <= 1'b1;
            end else begin
              next_found[c] <= 1'b1;
            end
          end
        end

        if (advance & consumed[c]) begin
          if (seen[c] != 3'd0) begin
            seen[c] <= seen[c] - 3'd1;
          end
          if (current_gates[c] & ~copy_end[c]) begin
            end_found[c]  <= 1'b0;
            next_found[c] <= 1'b0;
            if (seen[c] >= 3'd3) begin
              lost[c] <= 1'b1;
            end
          end
        end

        if (copy_end[c]) begin
          end_found[c] <= 1'b1;
        end
        if (copy_next[c]) begin
          next_found[c] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window times
  // --------------------------------------------------------------------------

  // An unfound time holds a bound. A visit loads the walk position and a
  // refresh, after each sweep and advance, the end of the current entry,
  // which no transition still ahead can precede.
  assign load_end  = (~end_found & ({CLASSES{refreshing}} | (visit_ahead ? ~lost : '0))) | copy_end;
  assign load_next = (~next_found & ({CLASSES{refreshing}} | (visit_ahead ? ~lost : '0))) | copy_next;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class

    logic                 end_clock;
    logic                 open_clock;
    logic [TIME_BITS-1:0] window_end;
    logic [TIME_BITS-1:0] next_open;

    clock_gate u_end_gate (
      .clk         (clk),
      .enable      (load_end[c]),
      .test_enable (scan_enable),
      .gated_clk   (end_clock)
    );

    clock_gate u_open_gate (
      .clk         (clk),
      .enable      (load_next[c]),
      .test_enable (scan_enable),
      .gated_clk   (open_clock)
    );

    always_ff @(posedge end_clock) begin
      window_end <= entry_start;
    end

    always_ff @(posedge open_clock) begin
      next_open <= entry_start;
    end

    assign gate_end[c]       = window_end;
    assign gate_next_open[c] = next_open;

  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign gate_open        = current_gates;
  assign gate_always_open = current_gates & open_in_all & {CLASSES{pass_done}};
  assign gate_end_found   = end_found;

endmodule
