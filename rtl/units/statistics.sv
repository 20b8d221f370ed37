// ----------------------------------------------------------------------------
// statistics.sv   Sent and dropped counts per stream
// ----------------------------------------------------------------------------

module statistics
  import yoakum_qm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,

  // Count events
  input  logic                          sent_valid,
  input  logic                          dropped_valid,
  input  logic [STREAM_BITS-1:0]        decision_stream,
  input  logic                          discard_valid,
  input  logic [STREAM_BITS-1:0]        discard_stream,

  // Register access, select 0 sent and 1 dropped
  input  logic                          count_access_request,
  input  logic                          count_access_write,
  input  logic                          count_access_select,
  input  logic [STREAM_BITS-1:0]        count_access_address,
  input  logic [31:0]                   count_access_write_data,
  output logic                          count_access_done,
  output logic [31:0]                   count_access_read_data,

  // Count memories, port A reads and port B writes
  output logic [1:0]                    count_a_enable,
  output logic [1:0]                    count_a_write,
  output logic [1:0][STREAM_BITS-1:0]   count_a_address,
  output logic [1:0][31:0]              count_a_write_data,
  input  logic [1:0][31:0]              count_a_read_data,
  output logic [1:0]                    count_b_enable,
  output logic [1:0]                    count_b_write,
  output logic [1:0][STREAM_BITS-1:0]   count_b_address,
  output logic [1:0][31:0]              count_b_write_data,
  input  logic [1:0][31:0]              count_b_read_data
);

  localparam logic [1:0] OP_ADD  = 2'd0;
  localparam logic [1:0] OP_SET  = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  // Register access, one at a time
  logic                     access_pending;
  logic                     access_write;
  logic                     access_select;
  logic [STREAM_BITS-1:0]   access_address;
  logic [31:0]              access_data;
  logic [1:0]               access_taken;
  logic [1:0]               access_finished;
  logic [1:0][31:0]         access_result;

  assign count_a_write      = '0;
  assign count_a_write_data = '0;
  assign count_b_write      = count_b_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (count_access_request) begin
      access_pending <= 1'b1;
    end else if (access_taken != '0) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_access_request) begin
      access_write   <= count_access_write;
      access_select  <= count_access_select;
      access_address <= count_access_address;
      access_data    <= count_access_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_access_done <= 1'b0;
    end else begin
      count_access_done <= access_finished != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_finished[1]) begin
      count_access_read_data <= access_result[1];
    end else if (access_finished[0]) begin
      count_access_read_data <= access_result[0];
    end
  end

  // --------------------------------------------------------------------------
  // One read-modify-write lane per memory
  // --------------------------------------------------------------------------

  // Each lane starts one operation per cycle: read on port A, add in the
  // third cycle and write on port B. A read issued within three cycles of
  // an older write to the same stream sees the old word, so the result is
  // taken from the newest of the last three writes to that stream.
  for (genvar kind = 0; kind < 2; kind++) begin : g_lane

    // Events waiting for the lane
    logic                       decision_waiting;
    logic [STREAM_BITS-1:0]     decision_waiting_stream;
    logic                       discard_waiting;
    logic [STREAM_BITS-1:0]     discard_waiting_stream;

    // Operation started this cycle
    logic                       start;
    logic [1:0]                 start_op;
    logic [STREAM_BITS-1:0]     start_stream;
    logic                       start_decision;
    logic                       start_discard;
    logic                       start_access;

    // Operations in flight, and the two writes before the one at the pins
    logic [2:0]                     stage_valid;
    logic [2:0][1:0]                stage_op;
    logic [2:0][STREAM_BITS-1:0]    stage_stream;
    logic                           older_valid;
    logic [STREAM_BITS-1:0]         older_stream;
    logic [1:0][31:0]               older_value;

    logic                       newest_hit;
    logic                       older_first_hit;
    logic                       older_second_hit;
    logic [3:0]                 take_next;
    logic [3:0][3:0]            take;
    logic [STREAM_BITS-1:0]     result_stream;
    logic [31:0]                base;
    logic [2:0][7:0]            byte_incremented;
    logic [2:0]                 byte_all_ones;
    logic [31:0]                incremented;
    logic [31:0]                result;

    // Waiting events
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        decision_waiting <= 1'b0;
        discard_waiting  <= 1'b0;
      end else if (clear) begin
        decision_waiting <= 1'b0;
        discard_waiting  <= 1'b0;
      end else begin
        if ((kind == 0 && sent_valid) || (kind == 1 && dropped_valid)) begin
          decision_waiting <= 1'b1;
        end else if (start_decision) begin
          decision_waiting <= 1'b0;
        end
        if (kind == 1 && discard_valid) begin
          discard_waiting <= 1'b1;
        end else if (start_discard) begin
          discard_waiting <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if ((kind == 0 && sent_valid) || (kind == 1 && dropped_valid)) begin
        decision_waiting_stream <= decision_stream;
      end
      if (discard_valid) begin
        discard_waiting_stream <= discard_stream;
      end
    end

    // Start, events ahead of the register access
    assign start_decision = decision_waiting && !clear;
    assign start_discard  = discard_waiting && !decision_waiting && !clear;
    assign start_access   = access_pending && access_select == 1'(kind)
                            && !decision_waiting && !discard_waiting;
    assign start          = start_decision || start_discard || start_access;
    assign start_op       = !start_access ? OP_ADD
                          : access_write  ? OP_SET
                          :                 OP_READ;
    assign start_stream   = start_decision ? decision_waiting_stream
                          : start_discard  ? discard_waiting_stream
                          :                  access_address;

    assign access_taken[kind] = start_access;

    // Port A read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_a_enable[kind] <= 1'b0;
      end else begin
        count_a_enable[kind] <= start;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        count_a_address[kind] <= start_stream;
      end
    end

    // Operations in flight
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[1:0], start};
      end
    end

    always_ff @(posedge clk) begin
      stage_op     <= {stage_op[1:0], start_op};
      stage_stream <= {stage_stream[1:0], start_stream};
    end

    // Forwarding from the newest matching write
    assign result_stream = stage_stream[2];

    // The source of the next cycle's base is chosen a cycle ahead, against
    // the writes that will then be at the pin register and in the two older
    // entries, so that only a one-hot AND-OR stands before the adder. Each
    // byte of the base takes its own copy of the choice, because the bits
    // lie along the whole macro.
    assign newest_hit       = stage_valid[2] && stage_op[2] != OP_READ && stage_stream[1] == result_stream;
    assign older_first_hit  = count_b_enable[kind] && stage_stream[1] == count_b_address[kind];
    assign older_second_hit = older_valid && stage_stream[1] == older_stream;

    assign take_next[0] = newest_hit;
    assign take_next[1] = !newest_hit && older_first_hit;
    assign take_next[2] = !newest_hit && !older_first_hit && older_second_hit;
    assign take_next[3] = !newest_hit && !older_first_hit && !older_second_hit;

    for (genvar b = 0; b < 4; b++) begin : g_byte
      copy_register #(
        .WIDTH       (4),
        .RESET_VALUE (4'b1000)
      ) u_take (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (take_next),
        .data_out (take[b])
      );

      assign base[8 * b +: 8] = ({8{take[b][0]}} & count_b_write_data[kind][8 * b +: 8])
                              | ({8{take[b][1]}} & older_value[0][8 * b +: 8])
                              | ({8{take[b][2]}} & older_value[1][8 * b +: 8])
                              | ({8{take[b][3]}} & count_a_read_data[kind][8 * b +: 8]);
    end

    // Increment by bytes, each taking its carry from the bytes below
    for (genvar b = 0; b < 3; b++) begin : g_increment
      increment_block #(
        .WIDTH (8)
      ) u_increment (
        .value       (base[8 * b +: 8]),
        .incremented (byte_incremented[b]),
        .all_ones    (byte_all_ones[b])
      );
    end

    assign incremented[7:0]   = byte_incremented[0];
    assign incremented[15:8]  = byte_all_ones[0] ? byte_incremented[1] : base[15:8];
    assign incremented[23:16] = &byte_all_ones[1:0] ? byte_incremented[2] : base[23:16];
    assign incremented[31:24] = base[31:24] + 8'(&byte_all_ones);

    assign result = stage_op[2] == OP_SET ? access_data : incremented;

    // Port B write, which is also the newest entry for forwarding
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_b_enable[kind] <= 1'b0;
        older_valid          <= 1'b0;
      end else begin
        count_b_enable[kind] <= stage_valid[2] && stage_op[2] != OP_READ;
        older_valid          <= count_b_enable[kind];
      end
    end

    always_ff @(posedge clk) begin
      count_b_address[kind]    <= result_stream;
      count_b_write_data[kind] <= result;
      older_stream             <= count_b_address[kind];
      older_value              <= {older_value[0], count_b_write_data[kind]};
    end

    assign access_finished[kind] = stage_valid[2] && stage_op[2] != OP_ADD;
    assign access_result[kind]   = base;

  end

endmodule
