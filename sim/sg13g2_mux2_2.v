// ----------------------------------------------------------------------------
// sg13g2_mux2_2.v   Multiplexer cell model for RTL benches
// ----------------------------------------------------------------------------

// The kit's model of this cell is built on a UDP, which Verilator does not
// read, so benches of the RTL outside sign-off take this one.
module sg13g2_mux2_2 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

endmodule
