// ----------------------------------------------------------------------------
// handle_return.sv   Discarded handles toward the buffer manager
// ----------------------------------------------------------------------------

module handle_return
  import yoakum_qm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  // Decision drops and enqueue discards
  input  logic                   drop_valid,
  input  logic [HANDLE_BITS-1:0] drop_handle,
  input  logic                   discard_valid,
  input  logic [HANDLE_BITS-1:0] discard_handle,

  // Reservations
  input  logic                   checker_claim,
  input  logic                   enqueue_claim,
  output logic                   checker_room,
  output logic                   enqueue_room,

  // Handle return pins
  output logic                   free_valid,
  input  logic                   free_ready,
  output logic [HANDLE_BITS-1:0] free_handle
);

  localparam int USED_BITS = $clog2(RETURN_DEPTH + 1);

  logic [RETURN_DEPTH-1:0][HANDLE_BITS-1:0] entry;
  logic [USED_BITS-1:0]                     used;
  logic                                     take;
  logic [USED_BITS-1:0]                     base;
  logic [USED_BITS-1:0]                     claimed;

  assign free_valid  = used != '0;
  assign free_handle = entry[0];
  assign take        = free_valid && free_ready;

  // Reservation rules
  // A checker start needs a free entry beyond both claims. The enqueue
  // claim is taken only with two entries free, because a checker start
  // in the same cycle cannot yet see it.
  assign claimed      = used + USED_BITS'(checker_claim);
  assign checker_room = (claimed + USED_BITS'(enqueue_claim)) < USED_BITS'(RETURN_DEPTH);
  assign enqueue_room = claimed < USED_BITS'(RETURN_DEPTH - 1);

  // Entries shift toward entry 0
  assign base = used - USED_BITS'(take);

  always_ff @(posedge clk) begin
    for (int i = 0; i < RETURN_DEPTH; i++) begin
      if (drop_valid && USED_BITS'(i) == base) begin
        entry[i] <= drop_handle;
      end else if (discard_valid && USED_BITS'(i) == base + USED_BITS'(drop_valid)) begin
        entry[i] <= discard_handle;
      end else if (take && i < RETURN_DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % RETURN_DEPTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else if (clear) begin
      used <= '0;
    end else begin
      used <= base + USED_BITS'(drop_valid) + USED_BITS'(discard_valid);
    end
  end

endmodule
