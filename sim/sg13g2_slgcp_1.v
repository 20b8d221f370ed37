// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v   Clock gate model for Liberty-built netlists
// ----------------------------------------------------------------------------

// Yosys read_liberty skips integrated clock gates, so Verilator gets this
// model in their place. The kit's own Verilog is used under Icarus.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
