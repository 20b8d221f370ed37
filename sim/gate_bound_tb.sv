// ----------------------------------------------------------------------------
// gate_bound_tb.sv   Window-time delay after each closing, gate engines
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gate_bound_tb;
  import yoakum_qm_pkg::*;

  // Clock, reset and time
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #4.1665 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [TIME_BITS-1:0]            time_now;
  logic                            core_enable = 1'b0;
  logic [PORTS-1:0][TIME_BITS-1:0] base_time;
  logic [PORTS-1:0][6:0]           list_length;
  logic [PORTS-1:0]                restart = '0;

  assign time_now = TIME_BITS'((cycle * 25) / 3);

  // Gate control with its two list macros
  logic [1:0]                       mem_enable;
  logic [1:0]                       mem_write;
  logic [1:0][7:0]                  mem_address;
  logic [1:0][47:0]                 mem_write_data;
  logic [1:0][47:0]                 mem_read_data;
  logic [1:0][47:0]                 mem_out;
  logic [47:0]                      memory [2][256];
  logic                             access_done;
  logic [47:0]                      access_data;
  logic [QUEUES-1:0]                gate_open;
  logic [QUEUES-1:0]                gate_always_open;
  logic [QUEUES-1:0]                gate_end_found;
  logic [QUEUES-1:0][TIME_BITS-1:0] gate_end;
  logic [QUEUES-1:0][TIME_BITS-1:0] gate_next_open;

  gate_control dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_enable            (1'b0),
    .time_now               (time_now),
    .time_step              (1'b0),
    .core_enable            (core_enable),
    .core_clear             (1'b0),
    .bist_active            (1'b0),
    .base_time              (base_time),
    .list_length            (list_length),
    .restart                (restart),
    .gate_access_request    (1'b0),
    .gate_access_write      (1'b0),
    .gate_access_address    (9'd0),
    .gate_access_write_data (48'd0),
    .gate_access_done       (access_done),
    .gate_access_read_data  (access_data),
    .gate_mem_enable        (mem_enable),
    .gate_mem_write         (mem_write),
    .gate_mem_address       (mem_address),
    .gate_mem_write_data    (mem_write_data),
    .gate_mem_read_data     (mem_read_data),
    .gate_open              (gate_open),
    .gate_always_open       (gate_always_open),
    .gate_end_found         (gate_end_found),
    .gate_end               (gate_end),
    .gate_next_open         (gate_next_open)
  );

  // Macro read and the wrapper's capture register
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (mem_enable[half] && !mem_write[half]) begin
        mem_out[half] <= memory[half][mem_address[half]];
      end
      mem_read_data[half] <= mem_out[half];
    end
  end

  // --------------------------------------------------------------------------
  // Lists
  // --------------------------------------------------------------------------

  int       length [PORTS];
  int       interval [PORTS][64];
  bit [7:0] gates [PORTS][64];
  longint   base [PORTS];
  longint   list_cycle [PORTS];
  int       transitions [PORTS][CLASSES];

  // Start time of absolute entry k, counted from the base time
  function automatic longint entry_start(int port, longint k);
    longint value;
    value = base[port] + (k / length[port]) * list_cycle[port];
    for (int e = 0; e < k % length[port]; e++) begin
      value += interval[port][e];
    end
    return value;
  endfunction

  function automatic bit opens(int port, longint k, int class_index);
    return gates[port][k % length[port]][class_index];
  endfunction

  // --------------------------------------------------------------------------
  // Measurement
  // --------------------------------------------------------------------------

  // The engine's own advances give the current entry, so the check does not
  // depend on when each engine sees time_ns.
  longint advances [PORTS];
  longint last_closing [PORTS][CLASSES];
  longint worst [PORTS][CLASSES];
  bit     measuring = 1'b0;

  for (genvar port = 0; port < PORTS; port++) begin : g_advance
    always @(posedge clk) begin
      longint k;
      if (dut.g_engine[port].u_engine.start) begin
        advances[port] = 0;
      end else if (dut.g_engine[port].u_engine.advance) begin
        k = advances[port];
        for (int c = 0; c < CLASSES; c++) begin
          if (k > 0 && opens(port, k - 1, c) && !opens(port, k, c)) begin
            last_closing[port][c] = cycle;
          end
        end
        advances[port] = k + 1;
      end
    end
  end

  // An open class must show its true window end and next opening
  task automatic check_open_classes();
    for (int port = 0; port < PORTS; port++) begin
      longint current;
      current = advances[port] - 1;
      if (current < 0) continue;
      for (int c = 0; c < CLASSES; c++) begin
        longint closing;
        longint reopening;
        bit     exact;
        if (!opens(port, current, c) || transitions[port][c] == 0) continue;
        closing = current + 1;
        while (opens(port, closing, c)) closing++;
        reopening = closing + 1;
        while (!opens(port, reopening, c)) reopening++;
        exact = gate_end_found[port * CLASSES + c]
                && gate_end[port * CLASSES + c] == TIME_BITS'(entry_start(port, closing))
                && gate_next_open[port * CLASSES + c] == TIME_BITS'(entry_start(port, reopening));
        if (!exact && last_closing[port][c] >= 0 && cycle - last_closing[port][c] > worst[port][c]) begin
          worst[port][c] = cycle - last_closing[port][c];
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int seed;
  int mode;
  int misses = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    void'($urandom(seed));

    // Mode 1 gives every class one closed run per cycle, mode 2 two, mode 3
    // random gate bits, and mode 0 mixes these with runs of random length.
    for (int port = 0; port < PORTS; port++) begin
      length[port]     = 8 + $urandom % 57;
      list_cycle[port] = 0;
      for (int e = 0; e < length[port]; e++) begin
        interval[port][e]  = 256 + $urandom % 65;
        list_cycle[port]  += interval[port][e];
        gates[port][e]     = 8'($urandom);
      end
      for (int c = 0; c < CLASSES; c++) begin
        int kind;
        kind = (mode == 0) ? $urandom % 4 : mode;
        if (kind == 1 || kind == 2) begin
          for (int e = 0; e < length[port]; e++) gates[port][e][c] = 1'b1;
          for (int run = 0; run < kind; run++) begin
            int first;
            int run_length;
            first      = $urandom % length[port];
            run_length = 1 + $urandom % 4;
            for (int j = 0; j < run_length; j++) gates[port][(first + j) % length[port]][c] = 1'b0;
          end
        end else if (kind == 0) begin
          bit state;
          state = 1'($urandom);
          for (int e = 0; e < length[port]; e++) begin
            if ($urandom % 8 == 0) state = ~state;
            gates[port][e][c] = state;
          end
        end
        transitions[port][c] = 0;
        for (int e = 0; e < length[port]; e++) begin
          if (gates[port][e][c] != gates[port][(e + 1) % length[port]][c]) transitions[port][c]++;
        end
        last_closing[port][c] = -1;
      end
      for (int e = 0; e < 64; e++) begin
        memory[port / 4][(port % 4) * 64 + e] = {8'd0, (e < length[port]) ? gates[port][e] : 8'd0, 2'd0,
                                                 30'((e < length[port]) ? interval[port][e] : 256)};
      end
      list_length[port] = 7'(length[port]);
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    core_enable = 1'b1;
    @(posedge clk);
    for (int port = 0; port < PORTS; port++) begin
      base[port]      = (cycle * 25) / 3 + 3000;
      base_time[port] = TIME_BITS'(base[port]);
    end
    restart = '1;
    @(posedge clk);
    restart = '0;

    // Three list cycles for the start, then one more so that every class
    // has closed once before the measurement
    repeat (10500) @(posedge clk);
    for (int port = 0; port < PORTS; port++) begin
      for (int c = 0; c < CLASSES; c++) worst[port][c] = -1;
    end
    repeat (40000) begin
      @(negedge clk);
      check_open_classes();
    end

    // Limit: one list cycle of reads of four cycles and the 8-cycle lag
    for (int port = 0; port < PORTS; port++) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (worst[port][c] > 4 * length[port] + 8) begin
          misses++;
          $display("MISS seed %0d mode %0d port %0d class %0d: %0d entries, %0d transitions a cycle, inexact %0d cycles after a closing (limit %0d)",
                   seed, mode, port, c, length[port], transitions[port][c], worst[port][c], 4 * length[port] + 8);
        end
      end
    end
    $display("RESULT seed %0d mode %0d misses %0d", seed, mode, misses);
    $finish;
  end

endmodule
