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
  logic [PORTS-1:0][TIME_BITS-1:0]   read_start;
  logic [PORTS-1:0][TIME_BITS-1:0]   current_end;
  logic [PORTS-1:0]                  due;
  logic [PORTS-1:0]                  stop;
  logic [PORTS-1:0][3:0]             engine_phase;
  logic [PORTS-1:0]                  restart_hold;
  logic                              stop_request;
  logic [TIME_BITS-1:0]              time_local;
  logic [HALVES-1:0][29:0]           read_interval;
  logic [HALVES-1:0][CLASSES-1:0]    read_gates;
  logic [HALVES-1:0][TIME_BITS-1:0]  entry_end;
  logic [HALVES-1:0]                 low_borrow;
  logic [HALVES-1:0]                 due_exact;
  logic [HALVES-1:0]                 due_less_one;

  // Local time copy
  // Time comes from across the die, so gate changes follow time_ns one cycle
  // late and the step reaches the engines through their stop flops in the
  // same cycle. A plain flop here would be merged with the time base's
  // previous sample, hence the copy_register.
  copy_register #(
    .WIDTH (TIME_BITS)
  ) u_time_copy (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (time_now),
    .data_out (time_local)
  );

  assign stop_request = time_step | core_clear | bist_active | ~core_enable;

  for (genvar port = 0; port < PORTS; port++) begin : g_engine

    localparam int HALF = port / ENGINES_PER_HALF;
    localparam int SLOT = port % ENGINES_PER_HALF;

    localparam logic [3:0] PHASE_RESET = 4'b0001 << ((4 - SLOT) % 4);

    // Engine phase ring, stop and restart copies
    // Every engine keeps its own copy, as a copy_register so that synthesis
    // does not merge the twins. The BIST controls and the enable stop the
    // engines a cycle late, and a read issued in that cycle is discarded when
    // they stop. The restart is held with the enable, because the enable
    // rises in the same edge as the first restart.
    copy_register #(
      .WIDTH       (6),
      .RESET_VALUE ({PHASE_RESET, 2'b10})
    ) u_engine_copy (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  ({engine_phase[port][2:0], engine_phase[port][3], stop_request, restart[port]}),
      .data_out ({engine_phase[port], stop[port], restart_hold[port]})
    );

    assign read_grant[port]    = ~access_issue[HALF];
    assign entry_written[port] = access_issue[HALF] & access_write
                               & (access_address[7:6] == 2'(SLOT));

    // Due test, taken in the sweep phase
    // The low-half borrow picks one of the two high-half results here, so no
    // 32-bit carry runs in one cycle.
    logic held_borrow;
    logic held_exact;
    logic held_less_one;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_borrow   <= 1'b0;
        held_exact    <= 1'b0;
        held_less_one <= 1'b0;
      end else if (engine_phase[port][1]) begin
        held_borrow   <= low_borrow[HALF];
        held_exact    <= due_exact[HALF];
        held_less_one <= due_less_one[HALF];
      end
    end

    assign due[port] = held_borrow ? held_less_one : held_exact;

    gate_engine u_engine (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_enable      (scan_enable),
      .phase            (engine_phase[port]),
      .stop             (stop[port]),
      .restart          (restart_hold[port]),
      .base_time        (base_time[port]),
      .list_length      (list_length[port]),
      .read_request     (read_request[port]),
      .read_entry       (read_entry[port]),
      .read_grant       (read_grant[port]),
      .read_gates       (read_gates[HALF]),
      .entry_written    (entry_written[port]),
      .written_entry    (access_address[5:0]),
      .read_start       (read_start[port]),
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

  // Adder and comparator per memory
  // The engines of one memory use them in turn, selected by their one-hot
  // phases.
  for (genvar half = 0; half < HALVES; half++) begin : g_shared

    logic [TIME_BITS-1:0] start_select;
    logic [TIME_BITS-1:0] end_select;
    logic [TIME_BITS-1:0] operand;
    logic [TIME_BITS-1:0] checked_end;

    always_comb begin
      start_select = '0;
      end_select   = '0;
      for (int slot = 0; slot < ENGINES_PER_HALF; slot++) begin
        start_select = start_select
                     | ({TIME_BITS{engine_phase[half * ENGINES_PER_HALF + slot][3]}}
                        & read_start[half * ENGINES_PER_HALF + slot]);
        end_select   = end_select
                     | ({TIME_BITS{engine_phase[half * ENGINES_PER_HALF + slot][0]}}
                        & current_end[half * ENGINES_PER_HALF + slot]);
      end
    end

    // Entry end over three phases
    // The start is selected in the cycle before the slot and added in the
    // slot, and the engine loads the registered sum in its sweep phase, so
    // the adder shares its cycle with neither the select nor the loads.
    always_ff @(posedge clk) begin
      operand         <= start_select;
      entry_end[half] <= prefix_add(operand, {2'b00, read_interval[half]}, 1'b0);
      checked_end     <= end_select;
    end

    // Due compare in halves
    assign low_borrow[half]   = time_local[15:0] < checked_end[15:0];
    assign due_exact[half]    = 16'(time_local[31:16] - checked_end[31:16]) < 16'h8000;
    assign due_less_one[half] = 16'(time_local[31:16] + ~checked_end[31:16]) < 16'h8000;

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
