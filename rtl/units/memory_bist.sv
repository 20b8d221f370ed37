// ----------------------------------------------------------------------------
// memory_bist.sv   March C- test of every macro with CRC signature
// ----------------------------------------------------------------------------

module memory_bist
  import yoakum_qm_pkg::*;
#(
  parameter int BIST_GROUPS = 7,
  parameter int BIST_UNITS  = 3
)
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,

  // From the test data register, tck domain
  input  logic                         run_request,
  input  logic [MACRO_COUNT-1:0]       macro_mask,

  // To the test data register, held while done is set
  output logic                         core_ready,
  output logic                         run_mark,
  output logic                         busy,
  output logic                         done,
  output logic                         fail,
  output logic [31:0]                  signature,

  // To the core, one copy per unit
  output logic [BIST_UNITS-1:0]        bist_active,
  output logic [BIST_UNITS-1:0]        bist_finished,

  // BIST ports of every macro, one copy per macro group
  output logic [BIST_GROUPS-1:0]       bist_enable,
  output logic [BIST_GROUPS-1:0]       bist_write,
  output logic [BIST_GROUPS-1:0]       bist_data,
  output logic [BIST_GROUPS-1:0][ROW_BITS-1:0] bist_address,
  output logic [MACRO_COUNT-1:0]       bist_select_a,
  output logic [MACRO_COUNT-1:0]       bist_select_b,

  // Captured read data of every macro
  input  logic [BANKS-1:0][63:0]       desc_read_data,
  input  logic [BANKS-1:0][15:0]       link_a_read_data,
  input  logic [BANKS-1:0][15:0]       link_b_read_data,
  input  logic [1:0][47:0]             gate_mem_read_data,
  input  logic [63:0]                  limit_read_data,
  input  logic [1:0][31:0]             count_a_read_data,
  input  logic [1:0][31:0]             count_b_read_data
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INITIAL    = 32'hFFFF_FFFF;
  localparam int          INDEX_BITS     = $clog2(MACRO_COUNT);

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  logic run_sync;
  logic run_previous;
  logic start;

  // Both the synchronizer and its previous value come out of reset at 1, so
  // a RUN bit left at 1 never starts a run after a core reset alone.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (run_request),
    .data_out (run_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b1;
      core_ready   <= 1'b0;
    end else begin
      run_previous <= run_sync;
      core_ready   <= 1'b1;
    end
  end

  assign start = run_sync && !run_previous;

  // Run mark
  // run_mark toggles two cycles after each start, when DONE of the previous
  // run has been low for two cycles, so that a tck edge that sees the new
  // mark also sees that DONE low.
  logic [1:0] start_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      run_mark    <= 1'b0;
    end else begin
      start_delay <= {start_delay[0], start};
      run_mark    <= run_mark ^ start_delay[1];
    end
  end

  // --------------------------------------------------------------------------
  // March sequencer
  // --------------------------------------------------------------------------

  // Elements: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  typedef enum logic [1:0] {
    STOPPED,
    PICK,
    MARCH,
    DRAIN
  } phase_t;

  phase_t                 phase;
  logic [MACRO_COUNT-1:0] remaining;
  logic [INDEX_BITS-1:0]  macro_index;
  logic                   port_b;
  logic [2:0]             element;
  logic                   second;
  logic [ROW_BITS-1:0]    address;

  logic                   deep;
  logic                   two_port;
  logic [ROW_BITS-1:0]    last_address;
  logic                   descending;
  logic                   paired;
  logic                   element_end;
  logic                   op_write;
  logic                   op_data;
  logic                   pipeline_empty;
  logic [INDEX_BITS-1:0]  first_index;
  logic [MACRO_COUNT-1:0] first_bit;

  // Macros 0 to 7 have 512 words, macros 4 to 7, 11 and 12 have two ports.
  assign deep         = (macro_index < INDEX_BITS'(MACRO_GATE0));
  assign two_port     = ((macro_index >= INDEX_BITS'(MACRO_LINK0)) && deep)
                     || (macro_index >= INDEX_BITS'(MACRO_SENT));
  assign last_address = deep ? ROW_BITS'(BANK_ROWS - 1) : ROW_BITS'(255);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign paired       = (element != 3'd0) && (element != 3'd5);
  assign element_end  = descending ? (address == '0) : (address == last_address);

  // Reads present their expected value on the data pins.
  assign op_write = (element == 3'd0) || (paired && second);
  assign op_data  = paired && (second ^ ((element == 3'd2) || (element == 3'd4)));

  // Lowest macro still to test
  always_comb begin
    first_index = '0;
    first_bit   = '0;
    for (int m = MACRO_COUNT - 1; m >= 0; m--) begin
      if (remaining[m]) begin
        first_index = INDEX_BITS'(m);
        first_bit   = '0;
        first_bit[m] = 1'b1;
      end
    end
  end

  logic finish;
  logic busy_next;
  logic drain_end;

  // The end of the drain count is registered, so that busy_next, which
  // goes to copies beside every macro group, starts from few flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_end <= 1'b0;
    end else begin
      drain_end <= (phase == DRAIN) && address[6];
    end
  end

  assign finish    = !start && (phase == DRAIN) && pipeline_empty && drain_end;
  assign busy_next = start || (busy && !finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= STOPPED;
      busy          <= 1'b0;
      done          <= 1'b0;
      macro_index   <= '0;
      port_b        <= 1'b0;
      element       <= '0;
      second        <= 1'b0;
      address       <= '0;
    end else begin
      busy <= busy_next;

      if (start) begin
        phase <= PICK;
        done  <= 1'b0;
      end else begin
        case (phase)
          PICK: begin
            if (remaining == '0) begin
              phase   <= DRAIN;
              address <= '0;
            end else begin
              phase       <= MARCH;
              macro_index <= first_index;
              port_b      <= 1'b0;
              element     <= '0;
              second      <= 1'b0;
              address     <= '0;
            end
          end

          MARCH: begin
            if (paired && !second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              if (!element_end) begin
                address <= descending ? address - 1'b1 : address + 1'b1;
              end else if (element != 3'd5) begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? last_address : '0;
              end else if (two_port && !port_b) begin
                port_b  <= 1'b1;
                element <= '0;
                address <= '0;
              end else begin
                phase <= PICK;
              end
            end
          end

          // The address counts out 65 cycles, so that even a run with an
          // empty mask keeps DONE low long enough for tck to see it.
          DRAIN: begin
            address <= address + 1'b1;
            if (finish) begin
              phase <= STOPPED;
              done  <= 1'b1;
            end
          end

          default: begin
            phase <= STOPPED;
          end
        endcase
      end
    end
  end

  // Macros still to test
  // The mask crosses from tck as held data, taken only on a start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= macro_mask;
    end else if (phase == PICK) begin
      remaining <= remaining & ~first_bit;
    end
  end

  // Unit copies
  // One copy sits beside each unit that stops on it. They are copy_register
  // instances because synthesis merges plain flops with equal inputs.
  for (genvar u = 0; u < BIST_UNITS; u++) begin : g_unit_copy
    copy_register #(
      .WIDTH (2)
    ) u_unit_copy (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  ({busy_next, finish}),
      .data_out ({bist_active[u], bist_finished[u]})
    );
  end

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  logic                  issue;
  logic                  issue_read;
  logic [INDEX_BITS-1:0] issue_index;
  logic                  issue_port_b;
  logic                  issue_expected;

  // A start in mid-run drops the step in flight.
  assign issue = (phase == MARCH) && !start;

  // Group copies
  // The shared pins are driven from one copy per macro group, placed beside
  // the group, because a single net across every macro is far too slow.
  // Groups: banks 0 to 3 with their link macros, gate lists, limits, counts
  for (genvar g = 0; g < BIST_GROUPS; g++) begin : g_group_copy
    copy_register #(
      .WIDTH (3 + ROW_BITS)
    ) u_group_copy (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  ({busy_next, issue && op_write, op_data, address}),
      .data_out ({bist_enable[g], bist_write[g], bist_data[g], bist_address[g]})
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_select_a  <= '0;
      bist_select_b  <= '0;
      issue_read     <= 1'b0;
      issue_index    <= '0;
      issue_port_b   <= 1'b0;
      issue_expected <= 1'b0;
    end else begin
      for (int m = 0; m < MACRO_COUNT; m++) begin
        bist_select_a[m] <= issue && !port_b && (macro_index == INDEX_BITS'(m));
        bist_select_b[m] <= issue && port_b && (macro_index == INDEX_BITS'(m));
      end
      issue_read     <= issue && !op_write;
      issue_index    <= macro_index;
      issue_port_b   <= port_b;
      issue_expected <= op_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  // The macro samples one cycle after the pin flops and the wrapper captures
  // one cycle later, so the tag waits two stages. The second stage is kept
  // beside the read data as one tag per 16-bit slice of each source.
  localparam int SOURCES = 19;
  localparam int SLICE   = 16;

  logic                  return_read;
  logic [INDEX_BITS-1:0] return_index;
  logic                  return_port_b;
  logic                  return_expected;
  logic [SOURCES-1:0]    return_source;
  logic                  arrive_read;

  // Sources: descriptor banks 0-3, link ports A 4-7 and B 8-11, gate lists
  // 12-13, limits 14, count ports A 15-16 and B 17-18
  always_comb begin
    return_source = '0;
    for (int m = 0; m < BANKS; m++) begin
      return_source[m]     = (return_index == INDEX_BITS'(MACRO_DESC0 + m));
      return_source[4 + m] = (return_index == INDEX_BITS'(MACRO_LINK0 + m)) && !return_port_b;
      return_source[8 + m] = (return_index == INDEX_BITS'(MACRO_LINK0 + m)) && return_port_b;
    end
    return_source[12] = (return_index == INDEX_BITS'(MACRO_GATE0));
    return_source[13] = (return_index == INDEX_BITS'(MACRO_GATE0 + 1));
    return_source[14] = (return_index == INDEX_BITS'(MACRO_LIMIT));
    return_source[15] = (return_index == INDEX_BITS'(MACRO_SENT)) && !return_port_b;
    return_source[16] = (return_index == INDEX_BITS'(MACRO_DROP)) && !return_port_b;
    return_source[17] = (return_index == INDEX_BITS'(MACRO_SENT)) && return_port_b;
    return_source[18] = (return_index == INDEX_BITS'(MACRO_DROP)) && return_port_b;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_read     <= 1'b0;
      return_index    <= '0;
      return_port_b   <= 1'b0;
      return_expected <= 1'b0;
      arrive_read     <= 1'b0;
    end else begin
      return_read     <= issue_read && !start;
      return_index    <= issue_index;
      return_port_b   <= issue_port_b;
      return_expected <= issue_expected;
      arrive_read     <= return_read && !start;
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // Each slice compares its read beside the macro pins and registers its
  // own mismatch. Each group of macros also folds its difference word to 32
  // bits. Only the source of the read gives a nonzero result, so the central
  // stage is an OR of the slices and of the groups.
  localparam int COMPARE_GROUPS = 7;

  function automatic int source_width(input int source);
    if (source < 4) begin
      return 64;
    end else if (source < 12) begin
      return 16;
    end else if (source < 14) begin
      return 48;
    end else if (source < 15) begin
      return 64;
    end else begin
      return 32;
    end
  endfunction

  logic [SOURCES-1:0][63:0]        source_word;
  logic [SOURCES-1:0][63:0]        source_difference;
  logic [SOURCES-1:0][3:0]         slice_mismatch;
  logic [COMPARE_GROUPS-1:0][63:0] group_difference;
  logic [COMPARE_GROUPS-1:0][31:0] group_word;
  logic                            gather_valid;
  logic                            compare_valid;
  logic                            term_valid;
  logic                            compare_mismatch;
  logic [31:0]                     compare_word;

  always_comb begin
    for (int m = 0; m < BANKS; m++) begin
      source_word[m]     = desc_read_data[m];
      source_word[4 + m] = {48'd0, link_a_read_data[m]};
      source_word[8 + m] = {48'd0, link_b_read_data[m]};
    end
    source_word[12] = {16'd0, gate_mem_read_data[0]};
    source_word[13] = {16'd0, gate_mem_read_data[1]};
    source_word[14] = limit_read_data;
    source_word[15] = {32'd0, count_a_read_data[0]};
    source_word[16] = {32'd0, count_a_read_data[1]};
    source_word[17] = {32'd0, count_b_read_data[0]};
    source_word[18] = {32'd0, count_b_read_data[1]};
  end

  // Read XOR expected word per slice, zero outside the source's width. The
  // tags of one source have equal inputs, so they are copy_register
  // instances to keep synthesis from merging them.
  for (genvar m = 0; m < SOURCES; m++) begin : g_source
    for (genvar k = 0; k < 4; k++) begin : g_slice
      if (k < source_width(m) / SLICE) begin : g_used
        logic selected;
        logic ones;

        copy_register #(
          .WIDTH (2)
        ) u_slice_tag (
          .clk      (clk),
          .rst_n    (rst_n),
          .data_in  ({return_source[m], return_source[m] && return_expected}),
          .data_out ({selected, ones})
        );

        assign source_difference[m][k * SLICE +: SLICE] = ({SLICE{selected}} & source_word[m][k * SLICE +: SLICE])
                                                        ^ {SLICE{ones}};

        always_ff @(posedge clk) begin
          slice_mismatch[m][k] <= |source_difference[m][k * SLICE +: SLICE];
        end
      end else begin : g_unused
        assign source_difference[m][k * SLICE +: SLICE] = '0;
        assign slice_mismatch[m][k]                     = 1'b0;
      end
    end
  end

  // Groups: banks 0 to 3 with their link ports, gate lists, limits, counts
  always_comb begin
    for (int m = 0; m < BANKS; m++) begin
      group_difference[m] = source_difference[m] | source_difference[4 + m] | source_difference[8 + m];
    end
    group_difference[4] = source_difference[12] | source_difference[13];
    group_difference[5] = source_difference[14];
    group_difference[6] = source_difference[15] | source_difference[16]
                        | source_difference[17] | source_difference[18];
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < COMPARE_GROUPS; g++) begin
      group_word[g] <= group_difference[g][63:32] ^ group_difference[g][31:0];
    end
  end

  always_ff @(posedge clk) begin
    logic [31:0] word_any;
    word_any = '0;
    for (int g = 0; g < COMPARE_GROUPS; g++) begin
      word_any = word_any | group_word[g];
    end
    compare_mismatch <= |slice_mismatch;
    compare_word     <= word_any;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid  <= 1'b0;
      compare_valid <= 1'b0;
      term_valid    <= 1'b0;
    end else begin
      gather_valid  <= arrive_read && !start;
      compare_valid <= gather_valid && !start;
      term_valid    <= compare_valid && !start;
    end
  end

  assign pipeline_empty = !issue_read && !return_read && !arrive_read && !gather_valid && !compare_valid
                          && !term_valid;

  // --------------------------------------------------------------------------
  // Signature
  // --------------------------------------------------------------------------

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      feedback = value[31] ^ word[i];
      value    = {value[30:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 32'd0);
    end
    return value;
  endfunction

  // The update is linear, so the word's share is worked out a cycle ahead
  // and the signature register only adds its own share to it.
  logic [31:0] word_term;
  logic        signature_clk;

  always_ff @(posedge clk) begin
    word_term <= crc_update(32'd0, compare_word);
  end

  clock_gate u_signature_gate (
    .clk         (clk),
    .enable      (start || term_valid),
    .test_enable (scan_enable),
    .gated_clk   (signature_clk)
  );

  always_ff @(posedge signature_clk) begin
    signature <= start ? CRC_INITIAL : crc_update(signature, 32'd0) ^ word_term;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (compare_valid && compare_mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
