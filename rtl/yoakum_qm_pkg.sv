// ----------------------------------------------------------------------------
// yoakum_qm_pkg.sv   Shared sizes and field layouts
// ----------------------------------------------------------------------------

package yoakum_qm_pkg;

  // Sizes
  localparam int PORTS         = 8;
  localparam int CLASSES       = 8;
  localparam int QUEUES        = PORTS * CLASSES;
  localparam int QUEUE_GROUPS  = QUEUES / 8;
  localparam int STREAMS       = 256;
  localparam int BANKS         = 4;
  localparam int BANK_ROWS     = 512;
  localparam int SLOTS         = BANKS * BANK_ROWS;
  localparam int GATE_ENTRIES  = 64;
  localparam int RETURN_DEPTH  = 4;

  // Prefetched head descriptors per queue, 2 to 4
  localparam int HEAD_DEPTH    = 2;

  // Widths
  localparam int HANDLE_BITS = 12;
  localparam int LENGTH_BITS = 11;
  localparam int STREAM_BITS = 8;
  localparam int QUEUE_BITS  = 6;
  localparam int SLOT_BITS   = 11;
  localparam int ROW_BITS    = 9;
  localparam int TIME_BITS   = 32;
  localparam int COUNT_BITS  = 12;

  // Descriptor word in the descriptor banks
  localparam int DESC_HANDLE_LSB   = 0;
  localparam int DESC_LENGTH_LSB   = 12;
  localparam int DESC_STREAM_LSB   = 23;
  localparam int DESC_DEADLINE_LSB = 31;
  localparam int DESC_EXPIRED_BIT  = 63;

  typedef struct packed {
    logic                   expired;
    logic [TIME_BITS-1:0]   deadline;
    logic [STREAM_BITS-1:0] stream;
    logic [LENGTH_BITS-1:0] length;
    logic [HANDLE_BITS-1:0] handle;
  } descriptor_t;

  // Decision kinds on tx_kind
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_SEND = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;

  // Macro order for the memory BIST mask and sequence
  localparam int MACRO_COUNT = 13;
  localparam int MACRO_DESC0 = 0;
  localparam int MACRO_LINK0 = 4;
  localparam int MACRO_GATE0 = 8;
  localparam int MACRO_LIMIT = 10;
  localparam int MACRO_SENT  = 11;
  localparam int MACRO_DROP  = 12;

  // Sum with the carries from a prefix tree, since synthesis maps a plain
  // 32-bit addition to one ripple chain, which does not fit a cycle.
  function automatic logic [TIME_BITS-1:0] prefix_add(input logic [TIME_BITS-1:0] left,
                                                      input logic [TIME_BITS-1:0] right,
                                                      input logic                 carry_in);
    logic [TIME_BITS-1:0] carry_out;
    logic [TIME_BITS-1:0] carry_through;

    carry_out     = left & right;
    carry_through = left ^ right;
    carry_out[0]  = carry_out[0] | (carry_through[0] & carry_in);

    for (int distance = 1; distance < TIME_BITS; distance *= 2) begin
      for (int index = TIME_BITS - 1; index >= distance; index--) begin
        carry_out[index]     = carry_out[index] | (carry_through[index] & carry_out[index - distance]);
        carry_through[index] = carry_through[index] & carry_through[index - distance];
      end
    end

    return left ^ right ^ {carry_out[TIME_BITS-2:0], carry_in};
  endfunction

endpackage
