// ----------------------------------------------------------------------------
// sram_2p_256x32.sv   256x32 two-port SRAM with read capture
// ----------------------------------------------------------------------------

module sram_2p_256x32 (
  input  logic          clk,

  input  logic          a_enable,
  input  logic          a_write,
  input  logic [7:0] a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,

  input  logic          b_enable,
  input  logic          b_write,
  input  logic [7:0] b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,

  input  logic          bist_enable,
  input  logic          bist_a_select,
  input  logic          bist_a_write,
  input  logic [7:0] bist_a_address,
  input  logic [31:0] bist_a_write_data,
  input  logic          bist_b_select,
  input  logic          bist_b_write,
  input  logic [7:0] bist_b_address,
  input  logic [31:0] bist_b_write_data
);

  logic [31:0] macro_a_data_out;
  logic [31:0] macro_b_data_out;

  // Functional writes are whole words, so the mask pins are tied high.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_data_out),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_select),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (~bist_a_write),
    .A_BIST_ADDR (bist_a_address),
    .A_BIST_DIN  (bist_a_write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_data_out),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_select),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (~bist_b_write),
    .B_BIST_ADDR (bist_b_address),
    .B_BIST_DIN  (bist_b_write_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Read capture at the pins
  always_ff @(posedge clk) begin
    a_read_data <= macro_a_data_out;
    b_read_data <= macro_b_data_out;
  end

endmodule
