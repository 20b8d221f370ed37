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

  localparam int OFFSET_BITS = 17;
  localparam int GAP_BYTES   = 20;

  // Stage 1, requests at the east edge
  logic [PORTS-1:0]                   request;
  logic [PORTS-1:0]                   ignore;
  logic [PORTS-1:0]                   answered;
  logic [PORTS-1:0]                   candidate;

  // Stage 2, granted port
  logic                               grant;
  logic [2:0]                         grant_port;
  logic [2:0]                         last_port;
  logic                               port_valid;
  logic [2:0]                         port;

  // Stage 3, heads and gate state of the port
  logic                               head_stage_valid;
  logic                               head_stage_clock;
  logic [2:0]                         head_stage_port;
  logic [CLASSES-1:0]                 present;
  descriptor_t [CLASSES-1:0]          head;
  logic [CLASSES-1:0][OFFSET_BITS-1:0] offset;
  logic [CLASSES-1:0]                 open;
  logic [CLASSES-1:0]                 always_open;
  logic [CLASSES-1:0]                 end_found;
  logic [CLASSES-1:0][TIME_BITS-1:0]  window_end;
  logic [CLASSES-1:0][TIME_BITS-1:0]  next_open;

  // Stage 4, checks
  logic                               check_stage_valid;
  logic [2:0]                         check_stage_port;
  logic [CLASSES-1:0]                 eligible;
  logic [CLASSES-1:0]                 fits;
  logic [CLASSES-1:0]                 must_drop;
  logic [CLASSES-1:0][HANDLE_BITS-1:0] check_handle;
  logic [CLASSES-1:0][STREAM_BITS-1:0] check_stream;
  logic [CLASSES-1:0][LENGTH_BITS-1:0] check_length;

  // Stage 5, choice
  logic [CLASSES-1:0]                 wanted;
  logic [CLASSES-1:0]                 pick;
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
  // never answered twice.
  always_comb begin
    answered = '0;
    if (decision_valid && decision_kind != KIND_DROP) begin
      answered[decision_queue[5:3]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
      ignore  <= '0;
    end else begin
      request <= tx_request;
      ignore  <= answered | (ignore & request);
    end
  end

  assign candidate = request & ~ignore & ~answered;

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------

  // Round robin from the port after the last one granted
  always_comb begin
    grant_port = last_port;
    for (int step = PORTS; step >= 1; step--) begin
      if (candidate[3'(last_port + 3'(step))]) begin
        grant_port = 3'(last_port + 3'(step));
      end
    end
  end

  // One port is in stages 2 to 4 at a time, so the next grant comes with
  // the previous decision's updates, four cycles after the last.
  assign grant = candidate != '0 && room && !clear
                 && !port_valid && !head_stage_valid && !check_stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      last_port  <= '0;
    end else begin
      port_valid <= grant;
      if (grant) begin
        last_port <= grant_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    port <= grant_port;
  end

  assign grant_pending = port_valid;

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

  always_ff @(posedge head_stage_clock) begin
    head_stage_port <= port;
    for (int c = 0; c < CLASSES; c++) begin
      present[c]     <= head_valid[{port, 3'(c)}];
      head[c]        <= head_word[{port, 3'(c)}];
      offset[c]      <= OFFSET_BITS'(lead_ns)
                        + ((OFFSET_BITS'(head_word[{port, 3'(c)}].length) + OFFSET_BITS'(GAP_BYTES)) << 3);
      open[c]        <= gate_open[{port, 3'(c)}];
      always_open[c] <= gate_always_open[{port, 3'(c)}];
      end_found[c]   <= gate_end_found[{port, 3'(c)}];
      window_end[c]  <= gate_end[{port, 3'(c)}];
      next_open[c]   <= gate_next_open[{port, 3'(c)}];
    end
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

    logic [TIME_BITS-1:0] remaining;
    logic [TIME_BITS-1:0] reopen;
    logic                 late_finish;
    logic                 outlives;

    // Late when less than LEAD plus the frame time is left in the window
    assign remaining   = window_end[c] - time_now;
    assign late_finish = remaining[TIME_BITS-1]
                         || (remaining[TIME_BITS-2:OFFSET_BITS] == '0
                             && remaining[OFFSET_BITS-1:0] < offset[c]);

    // Next opening after the deadline
    assign reopen      = next_open[c] - head[c].deadline;
    assign outlives    = head[c].expired || (!reopen[TIME_BITS-1] && reopen != '0);

    always_ff @(posedge clk) begin
      if (head_stage_valid) begin
        eligible[c]  <= present[c] && open[c] && core_enable;
        fits[c]      <= always_open[c] || !late_finish;
        must_drop[c] <= !always_open[c] && late_finish && end_found[c] && outlives;
      end
    end

  end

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
  assign wanted = eligible & (fits | must_drop);

  always_comb begin
    pick = '0;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      if (wanted[c] && (wanted >> (c + 1)) == '0) begin
        pick[c] = 1'b1;
      end
    end
  end

  always_comb begin
    chosen_class  = '0;
    chosen_fits   = 1'b0;
    chosen_handle = '0;
    chosen_stream = '0;
    chosen_length = '0;
    for (int c = 0; c < CLASSES; c++) begin
      chosen_class  = chosen_class  | ({3{pick[c]}} & 3'(c));
      chosen_fits   = chosen_fits   | (pick[c] & fits[c]);
      chosen_handle = chosen_handle | ({HANDLE_BITS{pick[c]}} & check_handle[c]);
      chosen_stream = chosen_stream | ({STREAM_BITS{pick[c]}} & check_stream[c]);
      chosen_length = chosen_length | ({LENGTH_BITS{pick[c]}} & check_length[c]);
    end
  end

  assign chosen      = wanted != '0;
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
                            && port_select[q / CLASSES] && pick[q % CLASSES];
      end
    end
  end

  assign claim = port_valid || head_stage_valid || check_stage_valid || decision_valid;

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
