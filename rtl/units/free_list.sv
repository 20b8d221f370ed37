// ----------------------------------------------------------------------------
// free_list.sv   Free descriptor slots and their prefetch buffer
// ----------------------------------------------------------------------------

module free_list
  import yoakum_qm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,

  // Allocation by the enqueue commit
  input  logic                        allocate,
  output logic [SLOT_BITS-1:0]        slot,
  output logic [1:0]                  slot_bank,
  output logic [2:0]                  slot_count,

  // Slots freed by refills
  input  logic                        release_valid,
  input  logic [SLOT_BITS-1:0]        release_slot,

  // Free stack on link port B
  output logic                        push_valid,
  output logic [SLOT_BITS-1:0]        push_slot,
  output logic [15:0]                 push_word,
  output logic                        pop_valid,
  output logic [SLOT_BITS-1:0]        pop_slot,
  input  logic [BANKS-1:0][15:0]      link_read_data,

  output logic [COUNT_BITS-1:0]       free_count
);

  localparam int BUFFER_DEPTH = 4;

  // Prefetch buffer
  logic [BUFFER_DEPTH-1:0][SLOT_BITS-1:0] buffer;
  logic [2:0]                             count;
  logic [BUFFER_DEPTH-1:0]                at_base;
  logic [2:0]                             count_kept;
  logic [2:0]                             count_taken;
  logic                                   allocated;
  logic                                   released;
  logic                                   insert;
  logic [SLOT_BITS-1:0]                   insert_slot;
  logic [SLOT_BITS-1:0]                   first_next;

  // Slot sources
  logic [SLOT_BITS:0]                     never_used;
  logic                                   fresh_left;
  logic                                   returned_valid;
  logic [SLOT_BITS-1:0]                   returned_slot;
  logic [SLOT_BITS-1:0]                   top;
  logic                                   top_valid;
  logic [2:0]                             popping;
  logic                                   pop_done;
  logic [15:0]                            popped_word;

  // Choice for this cycle
  logic                                   take_returned;
  logic                                   take_fresh;
  logic                                   push_wanted;
  logic                                   pop_wanted;

  assign slot       = buffer[0];
  assign slot_count = count;
  assign fresh_left = never_used != (SLOT_BITS + 1)'(SLOTS);
  assign pop_done   = popping[2];
  assign popped_word = link_read_data[top[1:0]];

  // Sources in order: a completed pop, a returned slot, a never-used slot.
  // A pop starts only while two entries are free, so a returned slot
  // always fits in the buffer while the pop is in flight.
  assign take_returned = returned_valid && !pop_done && count < 3'(BUFFER_DEPTH);
  assign take_fresh    = !pop_done && !returned_valid && fresh_left && count < 3'(BUFFER_DEPTH);
  assign push_wanted   = returned_valid && count == 3'(BUFFER_DEPTH) && popping == '0;
  assign pop_wanted    = !returned_valid && !fresh_left && top_valid && popping == '0
                         && count <= 3'(BUFFER_DEPTH - 2);

  // Port B of the link banks belongs to the free stack alone
  assign push_valid = push_wanted;
  assign pop_valid  = pop_wanted;
  assign push_slot  = returned_slot;
  assign push_word  = {top_valid, 4'd0, top};
  assign pop_slot   = top;

  assign insert      = pop_done || take_returned || take_fresh;
  assign insert_slot = pop_done      ? top
                     : take_returned ? returned_slot
                     :                 never_used[SLOT_BITS-1:0];
  // The allocation is the last to settle, so it only picks between results
  // worked out for both of its values.
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_base
    assign at_base[i] = allocate ? count == 3'(i + 1) : count == 3'(i);
  end

  assign count_kept  = count + 3'(insert);
  assign count_taken = count + 3'(insert) - 3'd1;

  // Buffer entries
  assign first_next = (insert && at_base[0]) ? insert_slot
                    : allocate               ? buffer[1]
                    :                          buffer[0];

  always_ff @(posedge clk) begin
    buffer[0] <= first_next;
    for (int i = 1; i < BUFFER_DEPTH; i++) begin
      if (insert && at_base[i]) begin
        buffer[i] <= insert_slot;
      end else if (allocate && i < BUFFER_DEPTH - 1) begin
        buffer[i] <= buffer[(i + 1) % BUFFER_DEPTH];
      end
    end
  end

  // The first slot feeds every tail and link register, so the bank
  // decisions of the commit read its bank from a copy with few loads.
  copy_register #(
    .WIDTH (2)
  ) u_slot_bank (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (first_next[1:0]),
    .data_out (slot_bank)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= allocate ? count_taken : count_kept;
    end
  end

  // Never-used slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      never_used <= '0;
    end else if (clear) begin
      never_used <= '0;
    end else if (take_fresh) begin
      never_used <= never_used + 1'b1;
    end
  end

  // Returned slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else if (clear) begin
      returned_valid <= 1'b0;
    end else if (release_valid) begin
      returned_valid <= 1'b1;
    end else if (take_returned || push_valid) begin
      returned_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      returned_slot <= release_slot;
    end
  end

  // Stack top and pops in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_valid <= 1'b0;
      popping   <= '0;
    end else if (clear) begin
      top_valid <= 1'b0;
      popping   <= '0;
    end else begin
      popping <= {popping[1:0], pop_valid};
      if (push_valid) begin
        top_valid <= 1'b1;
      end else if (pop_done) begin
        top_valid <= popped_word[15];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      top <= returned_slot;
    end else if (pop_done) begin
      top <= popped_word[SLOT_BITS-1:0];
    end
  end

  // Free slot count
  // The count follows the allocations and releases a cycle late, so that
  // its adder is off the commit's path. Only register reads see it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= 1'b0;
      released  <= 1'b0;
    end else if (clear) begin
      allocated <= 1'b0;
      released  <= 1'b0;
    end else begin
      allocated <= allocate;
      released  <= release_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= COUNT_BITS'(SLOTS);
    end else if (clear) begin
      free_count <= COUNT_BITS'(SLOTS);
    end else begin
      free_count <= free_count + COUNT_BITS'(released) - COUNT_BITS'(allocated);
    end
  end

endmodule
