// ----------------------------------------------------------------------------
// memory_bist.sv   March C- test of every macro with CRC signature
// ----------------------------------------------------------------------------

module memory_bist
  import yoakum_qm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,

  // From the test data register, tck domain
  input  logic                         run_request,
  input  logic [MACRO_COUNT-1:0]       macro_mask,

  // To the test data register, held while done is set
  output logic                         core_ready,
  output logic                         busy,
  output logic                         done,
  output logic                         fail,
  output logic [31:0]                  signature,

  // To the core
  output logic                         bist_active,
  output logic                         bist_finished,

  // BIST ports of every macro
  output logic                         bist_enable,
  output logic                         bist_write,
  output logic                         bist_data,
  output logic [ROW_BITS-1:0]          bist_address,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= STOPPED;
      busy          <= 1'b0;
      done          <= 1'b0;
      bist_finished <= 1'b0;
      macro_index   <= '0;
      port_b        <= 1'b0;
      element       <= '0;
      second        <= 1'b0;
      address       <= '0;
    end else begin
      bist_finished <= 1'b0;

      if (start) begin
        phase <= PICK;
        busy  <= 1'b1;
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

          // The address counts out 64 cycles, so that even a run with an
          // empty mask keeps DONE low long enough for tck to see it.
          DRAIN: begin
            address <= address + 1'b1;
            if (pipeline_empty && address[6]) begin
              phase         <= STOPPED;
              busy          <= 1'b0;
              done          <= 1'b1;
              bist_finished <= 1'b1;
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

  assign bist_active = busy;
  assign bist_enable = busy;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_select_a  <= '0;
      bist_select_b  <= '0;
      bist_write     <= 1'b0;
      bist_data      <= 1'b0;
      bist_address   <= '0;
      issue_read     <= 1'b0;
      issue_index    <= '0;
      issue_port_b   <= 1'b0;
      issue_expected <= 1'b0;
    end else begin
      for (int m = 0; m < MACRO_COUNT; m++) begin
        bist_select_a[m] <= issue && !port_b && (macro_index == INDEX_BITS'(m));
        bist_select_b[m] <= issue && port_b && (macro_index == INDEX_BITS'(m));
      end
      bist_write     <= issue && op_write;
      bist_data      <= op_data;
      bist_address   <= address;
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
  // one cycle later, so the tag waits two stages.
  logic                  return_read;
  logic [INDEX_BITS-1:0] return_index;
  logic                  return_port_b;
  logic                  return_expected;
  logic                  arrive_read;
  logic [INDEX_BITS-1:0] arrive_index;
  logic                  arrive_port_b;
  logic                  arrive_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_read     <= 1'b0;
      return_index    <= '0;
      return_port_b   <= 1'b0;
      return_expected <= 1'b0;
      arrive_read     <= 1'b0;
      arrive_index    <= '0;
      arrive_port_b   <= 1'b0;
      arrive_expected <= 1'b0;
    end else begin
      return_read     <= issue_read && !start;
      return_index    <= issue_index;
      return_port_b   <= issue_port_b;
      return_expected <= issue_expected;
      arrive_read     <= return_read && !start;
      arrive_index    <= return_index;
      arrive_port_b   <= return_port_b;
      arrive_expected <= return_expected;
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  logic [63:0] read_word;
  logic [63:0] word_ones;
  logic [63:0] difference;
  logic        compare_valid;
  logic        compare_mismatch;
  logic [31:0] compare_word;
  logic        arrive_dropped;

  assign arrive_dropped = (arrive_index == INDEX_BITS'(MACRO_DROP));

  always_comb begin
    read_word = '0;
    word_ones = '0;
    case (arrive_index)
      4'd0, 4'd1, 4'd2, 4'd3: begin
        read_word = desc_read_data[arrive_index[1:0]];
        word_ones = {64{1'b1}};
      end
      4'd4, 4'd5, 4'd6, 4'd7: begin
        read_word = {48'd0, arrive_port_b ? link_b_read_data[arrive_index[1:0]]
                                          : link_a_read_data[arrive_index[1:0]]};
        word_ones = {48'd0, 16'hFFFF};
      end
      4'd8, 4'd9: begin
        read_word = {16'd0, gate_mem_read_data[arrive_index[0]]};
        word_ones = {16'd0, 48'hFFFF_FFFF_FFFF};
      end
      4'd10: begin
        read_word = limit_read_data;
        word_ones = {64{1'b1}};
      end
      4'd11, 4'd12: begin
        read_word = {32'd0, arrive_port_b ? count_b_read_data[arrive_dropped]
                                          : count_a_read_data[arrive_dropped]};
        word_ones = {32'd0, 32'hFFFF_FFFF};
      end
      default: begin
        read_word = '0;
        word_ones = '0;
      end
    endcase
  end

  assign difference = read_word ^ (arrive_expected ? word_ones : 64'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= arrive_read && !start;
    end
  end

  always_ff @(posedge clk) begin
    compare_mismatch <= |difference;
    compare_word     <= difference[63:32] ^ difference[31:0];
  end

  assign pipeline_empty = !issue_read && !return_read && !arrive_read && !compare_valid;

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

  logic signature_clk;

  clock_gate u_signature_gate (
    .clk         (clk),
    .enable      (start || compare_valid),
    .test_enable (scan_enable),
    .gated_clk   (signature_clk)
  );

  always_ff @(posedge signature_clk) begin
    signature <= start ? CRC_INITIAL : crc_update(signature, compare_word);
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
