// ----------------------------------------------------------------------------
// copy_register.sv   Register copy kept apart from its twins
// ----------------------------------------------------------------------------

// Synthesis merges flops with equal inputs, which would undo copies placed
// near separate groups of loads. Keeping the module's hierarchy stops that.
(* keep_hierarchy *)
module copy_register #(
  parameter int          WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= RESET_VALUE;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
