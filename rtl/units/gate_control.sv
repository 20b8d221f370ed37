// ----------------------------------------------------------------------------
// gate_control.sv   Eight gate engines and their gate-list memories
// ----------------------------------------------------------------------------

module gate_control
  import yoakum_qm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,

  input  logic [TIME_BITS-1:0]         time_now,
  input  logic                         time_step,
  input  logic                         core_enable,
  input  logic                         core_clear,
  input  logic                         bist_active,

  // Per-port list registers
  input  logic [PORTS-1:0][TIME_BITS-1:0] base_time,
  input  logic [PORTS-1:0][6:0]        list_length,
  input  logic [PORTS-1:0]             restart,

  // Register access to the gate lists, address {port, entry}
  input  logic                         gate_access_request,
  input  logic                         gate_access_write,
  input  logic [8:0]                   gate_access_address,
  input  logic [47:0]                  gate_access_write_data,
  output logic                         gate_access_done,
  output logic [47:0]                  gate_access_read_data,

  // Gate-list memories, ports 0 to 3 and 4 to 7
  output logic [1:0]                   gate_mem_enable,
  output logic [1:0]                   gate_mem_write,
  output logic [1:0][7:0]              gate_mem_address,
  output logic [1:0][47:0]             gate_mem_write_data,
  input  logic [1:0][47:0]             gate_mem_read_data,

  // Gate state, index port * 8 + class
  output logic [QUEUES-1:0]            gate_open,
  output logic [QUEUES-1:0]            gate_always_open,
  output logic [QUEUES-1:0]            gate_end_found,
  output logic [QUEUES-1:0][TIME_BITS-1:0] gate_end,
  output logic [QUEUES-1:0][TIME_BITS-1:0] gate_next_open
);

  localparam int HALVES           = 2;
  localparam int ENGINES_PER_HALF = PORTS / HALVES;

  // --------------------------------------------------------------------------
  // Slot phase
  // --------------------------------------------------------------------------

  // Each memory serves its four engines in turn, engine p[1:0] in phase
  // p[1:0], so that read data returns exactly at the engine's next slot.
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic                 access_pending;
  logic                 access_write;
  logic [8:0]           access_address;
  logic [47:0]          access_data;
  logic [2:0]           access_stage;
  logic                 access_half;
  logic [HALVES-1:0]    access_issue;
  logic                 halt;
  logic                 stop;

  // The BIST controls stop the engines a cycle late, from a local flop. A
  // read that the engines issue in that cycle finds the macros in BIST mode,
  // and its data is discarded when they stop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt <= 1'b0;
    end else begin
      halt <= core_clear | bist_active;
    end
  end

  assign stop        = time_step | halt | ~core_enable;
  assign access_half = access_address[8];

  for (genvar half = 0; half < HALVES; half++) begin : g_issue
    assign access_issue[half] = access_pending & ~bist_active
                              & (access_half == 1'(half));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending   <= 1'b0;
      access_stage     <= 3'd0;
      gate_access_done <= 1'b0;
    end else if (core_clear) begin
      access_pending   <= 1'b0;
      access_stage     <= 3'd0;
      gate_access_done <= 1'b0;
    end else begin
      if (gate_access_request) begin
        access_pending <= 1'b1;
      end else if (|access_issue) begin
        access_pending <= 1'b0;
      end
      access_stage     <= {access_stage[1:0], |access_issue};
      gate_access_done <= access_stage[2];
    end
  end

  // Held from the request until done, so the write data drives the macros
  // straight from these flops.
  always_ff @(posedge clk) begin
    if (gate_access_request) begin
      access_write   <= gate_access_write;
      access_address <= gate_access_address;
      access_data    <= gate_access_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (access_stage[2]) begin
      gate_access_read_data <= gate_mem_read_data[access_half];
    end
  end

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]                  read_request;
  logic [PORTS-1:0][5:0]             read_entry;
  logic [PORTS-1:0]                  read_grant;
  logic [PORTS-1:0]                  entry_written;
  logic [PORTS-1:0][TIME_BITS-1:0]   entry_start;
  logic [PORTS-1:0][TIME_BITS-1:0]   current_end;
  logic [PORTS-1:0]                  due;
  logic [HALVES-1:0][29:0]           read_interval;
  logic [HALVES-1:0][CLASSES-1:0]    read_gates;
  logic [HALVES-1:0][TIME_BITS-1:0]  entry_end;
  logic [HALVES-1:0][TIME_BITS-1:0]  time_past_end;

  for (genvar port = 0; port < PORTS; port++) begin : g_engine

    localparam int HALF = port / ENGINES_PER_HALF;
    localparam int SLOT = port % ENGINES_PER_HALF;

    logic [1:0] engine_phase;

    assign engine_phase        = phase - 2'(SLOT);
    assign read_grant[port]    = ~access_issue[HALF];
    assign entry_written[port] = access_issue[HALF] & access_write
                               & (access_address[7:6] == 2'(SLOT));

    // The shared comparator serves this engine in the cycle before its
    // advance phase.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        due[port] <= 1'b0;
      end else if (engine_phase == 2'd1) begin
        due[port] <= ~time_past_end[HALF][TIME_BITS-1];
      end
    end

    gate_engine u_engine (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_enable      (scan_enable),
      .phase            (engine_phase),
      .stop             (stop),
      .restart          (restart[port]),
      .base_time        (base_time[port]),
      .list_length      (list_length[port]),
      .read_request     (read_request[port]),
      .read_entry       (read_entry[port]),
      .read_grant       (read_grant[port]),
      .read_gates       (read_gates[HALF]),
      .entry_written    (entry_written[port]),
      .written_entry    (access_address[5:0]),
      .entry_start      (entry_start[port]),
      .entry_end        (entry_end[HALF]),
      .current_end      (current_end[port]),
      .due              (due[port]),
      .gate_open        (gate_open[port*CLASSES +: CLASSES]),
      .gate_always_open (gate_always_open[port*CLASSES +: CLASSES]),
      .gate_end_found   (gate_end_found[port*CLASSES +: CLASSES]),
      .gate_end         (gate_end[port*CLASSES +: CLASSES]),
      .gate_next_open   (gate_next_open[port*CLASSES +: CLASSES])
    );

  end

  // One adder and one comparator per memory, because its engines take their
  // read data, and test their current end, in turn. The operands of the
  // engine in its slot phase are registered, so that the sum and the
  // comparison reach it one cycle later with no phase select in the path.
  for (genvar half = 0; half < HALVES; half++) begin : g_shared

    logic [TIME_BITS-1:0] operand;
    logic [29:0]          interval;
    logic [TIME_BITS-1:0] checked_end;

    always_ff @(posedge clk) begin
      operand     <= entry_start[{1'(half), phase}];
      interval    <= read_interval[half];
      checked_end <= current_end[{1'(half), phase}];
    end

    assign entry_end[half]     = operand + {2'b00, interval};
    assign time_past_end[half] = time_now - checked_end;

  end

  // --------------------------------------------------------------------------
  // Memory pins
  // --------------------------------------------------------------------------

  logic [HALVES-1:0]        memory_enable;
  logic [HALVES-1:0]        memory_write;
  logic [HALVES-1:0][7:0]   memory_address;

  for (genvar half = 0; half < HALVES; half++) begin : g_memory

    logic       engine_request;
    logic [5:0] engine_entry;

    assign engine_request = read_request[{1'(half), phase}];
    assign engine_entry   = read_entry[{1'(half), phase}];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_enable[half] <= 1'b0;
        memory_write[half]  <= 1'b0;
      end else begin
        memory_enable[half] <= access_issue[half] | engine_request;
        memory_write[half]  <= access_issue[half] & access_write;
      end
    end

    always_ff @(posedge clk) begin
      if (access_issue[half]) begin
        memory_address[half] <= access_address[7:0];
      end else begin
        memory_address[half] <= {phase, engine_entry};
      end
    end

    // Read capture for the engines, one cycle after the wrapper's flop
    always_ff @(posedge clk) begin
      read_interval[half] <= gate_mem_read_data[half][29:0];
      read_gates[half]    <= gate_mem_read_data[half][39:32];
    end

    assign gate_mem_write_data[half] = access_data;

  end

  assign gate_mem_enable  = memory_enable;
  assign gate_mem_write   = memory_write;
  assign gate_mem_address = memory_address;

endmodule
