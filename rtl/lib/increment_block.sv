// ----------------------------------------------------------------------------
// increment_block.sv   Incrementer slice kept apart from its neighbours
// ----------------------------------------------------------------------------

// Area mapping turns a whole counter's increment into one ripple chain.
// Keeping the hierarchy bounds the chain to one slice, and the caller
// selects each slice with the all-ones flags of the slices below.
(* keep_hierarchy *)
module increment_block #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] incremented,
  output logic             all_ones
);

  assign incremented = value + 1'b1;
  assign all_ones    = &value;

endmodule
