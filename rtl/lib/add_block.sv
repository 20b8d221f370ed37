// ----------------------------------------------------------------------------
// add_block.sv   Adder slice with sums for both carries in
// ----------------------------------------------------------------------------

// Area mapping turns a long addition into one ripple chain. Keeping the
// hierarchy bounds the chain to one slice, and the caller picks each
// slice's sum, carry out on top, with the carry from the slice below.
(* keep_hierarchy *)
module add_block #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic [WIDTH:0]   sum_if_clear,
  output logic [WIDTH:0]   sum_if_set
);

  assign sum_if_clear = (WIDTH + 1)'(left) + (WIDTH + 1)'(right);
  assign sum_if_set   = (WIDTH + 1)'(left) + (WIDTH + 1)'(right) + 1'b1;

endmodule
