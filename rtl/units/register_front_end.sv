// ----------------------------------------------------------------------------
// register_front_end.sv   Register port handshake on clk_reg
// ----------------------------------------------------------------------------

module register_front_end (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        scan_enable,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_acknowledge,
  output logic [31:0] reg_read_data,

  // Toward the core
  output logic        request_level,
  output logic        command_write,
  output logic [11:0] command_address,
  output logic [31:0] command_write_data,

  // From the core
  input  logic        acknowledge_level,
  input  logic [31:0] response_data
);

  logic acknowledge_sync;
  logic launch;
  logic finish;
  logic command_clk;
  logic response_clk;

  sync_cell u_acknowledge_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  // Handshake phases
  // An acknowledge still high from an access cut short by a reset is not
  // ours, so a new request waits until it has fallen.
  assign launch = reg_request && !request_level && !reg_acknowledge && !acknowledge_sync;
  assign finish = request_level && acknowledge_sync;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_level   <= 1'b0;
      reg_acknowledge <= 1'b0;
    end else begin
      if (launch) begin
        request_level <= 1'b1;
      end else if (finish) begin
        request_level <= 1'b0;
      end

      if (finish) begin
        reg_acknowledge <= 1'b1;
      end else if (!reg_request) begin
        reg_acknowledge <= 1'b0;
      end
    end
  end

  // Held command
  // No reset, so that a reset here never changes what the core may be sampling.
  clock_gate u_command_gate (
    .clk         (clk_reg),
    .enable      (launch),
    .test_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write      <= reg_write;
    command_address    <= reg_address;
    command_write_data <= reg_write_data;
  end

  // Read data capture
  // The clock also runs during reset, so that a reset that is already low
  // when a simulation starts still clears the register.
  clock_gate u_response_gate (
    .clk         (clk_reg),
    .enable      (finish || !rst_reg_n),
    .test_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_read_data <= '0;
    end else begin
      reg_read_data <= response_data;
    end
  end

endmodule
