// ----------------------------------------------------------------------------
// bank_port.sv   Descriptor and link bank input registers
// ----------------------------------------------------------------------------

module bank_port
  import yoakum_qm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,

  // Refill read of a descriptor and its next pointer. The grant marks a
  // possible decision three cycles ahead.
  input  logic                           grant_pending,
  input  logic [BANKS-1:0]               refill_bank,
  input  logic [ROW_BITS-1:0]            refill_row,

  // Enqueue write of a descriptor
  input  logic                           store_valid,
  input  logic [1:0]                     store_bank,
  input  logic [ROW_BITS-1:0]            store_row,
  input  logic [63:0]                    store_word,

  // Aging sweep read and rewrite
  input  logic                           sweep_read_valid,
  input  logic [SLOT_BITS-1:0]           sweep_read_slot,
  input  logic                           sweep_write_valid,
  input  logic [SLOT_BITS-1:0]           sweep_write_slot,
  input  logic [BANKS-1:0]               sweep_expired,

  // Tail link on port A
  input  logic                           link_valid,
  input  logic [SLOT_BITS-1:0]           link_slot,
  input  logic [SLOT_BITS-1:0]           link_next,

  // Free stack push and pop on port B
  input  logic                           push_valid,
  input  logic [SLOT_BITS-1:0]           push_slot,
  input  logic [15:0]                    push_word,
  input  logic                           pop_valid,
  input  logic [SLOT_BITS-1:0]           pop_slot,

  // Descriptor banks
  output logic [BANKS-1:0]               desc_enable,
  output logic [BANKS-1:0]               desc_write,
  output logic [BANKS-1:0][ROW_BITS-1:0] desc_address,
  output logic [BANKS-1:0][63:0]         desc_write_data,
  input  logic [BANKS-1:0][63:0]         desc_read_data,

  // Link banks
  output logic [BANKS-1:0]               link_a_enable,
  output logic [BANKS-1:0]               link_a_write,
  output logic [BANKS-1:0][ROW_BITS-1:0] link_a_address,
  output logic [BANKS-1:0][15:0]         link_a_write_data,
  output logic [BANKS-1:0]               link_b_enable,
  output logic [BANKS-1:0]               link_b_write,
  output logic [BANKS-1:0][ROW_BITS-1:0] link_b_address,
  output logic [BANKS-1:0][15:0]         link_b_write_data
);

  // The requesters never meet on one bank port in one cycle, so the
  // selection below is a plain priority mux. A refill comes only in a
  // decision cycle, where no other requester comes, and the commit's store
  // and link come last. The checker's take and the commit then only open
  // the clock gates and set the enables, and the selects come from flops.
  // Link port A carries the refill read and the tail link write. Port B
  // belongs to the free stack.
  logic [2:0] grant_stage;
  logic       decision_slot;

  // Decision cycles, followed from the grant in a kept copy as in queue_table
  copy_register #(
    .WIDTH (3)
  ) u_grant_stage (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({grant_stage[1:0], grant_pending}),
    .data_out (grant_stage)
  );

  assign decision_slot = grant_stage[2];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic                refill_here;
    logic                store_here;
    logic                read_here;
    logic                rewrite_here;
    logic                link_here;
    logic                push_here;
    logic                pop_here;
    logic                desc_clock;
    logic                link_a_clock;
    logic                link_b_clock;
    logic [ROW_BITS-1:0] desc_row;
    logic [63:0]         desc_word;
    logic [ROW_BITS-1:0] link_a_row;
    logic [15:0]         link_a_word;
    logic [ROW_BITS-1:0] link_b_row;
    logic [15:0]         link_b_word;

    assign refill_here  = refill_bank[bank];
    assign store_here   = store_valid && store_bank == 2'(bank);
    assign read_here    = sweep_read_valid && sweep_read_slot[1:0] == 2'(bank);
    assign rewrite_here = sweep_write_valid && sweep_write_slot[1:0] == 2'(bank);
    assign link_here    = link_valid && link_slot[1:0] == 2'(bank);
    assign push_here    = push_valid && push_slot[1:0] == 2'(bank);
    assign pop_here     = pop_valid && pop_slot[1:0] == 2'(bank);

    // Descriptor bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_enable[bank] <= 1'b0;
        desc_write[bank]  <= 1'b0;
      end else begin
        desc_enable[bank] <= refill_here || store_here || read_here || rewrite_here;
        desc_write[bank]  <= store_here || rewrite_here;
      end
    end

    clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (refill_here || store_here || read_here || rewrite_here),
      .test_enable (scan_enable),
      .gated_clk   (desc_clock)
    );

    always_ff @(posedge desc_clock) begin
      if (decision_slot) begin
        desc_row <= refill_row;
      end else if (rewrite_here) begin
        desc_row <= sweep_write_slot[SLOT_BITS-1:2];
      end else if (read_here) begin
        desc_row <= sweep_read_slot[SLOT_BITS-1:2];
      end else begin
        desc_row <= store_row;
      end
    end

    // A rewrite puts back the word that the sweep read, with its expired bit
    always_ff @(posedge desc_clock) begin
      desc_word <= rewrite_here ? {sweep_expired[bank], desc_read_data[bank][62:0]} : store_word;
    end

    assign desc_address[bank]    = desc_row;
    assign desc_write_data[bank] = desc_word;

    // Link bank port A
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_a_enable[bank] <= 1'b0;
        link_a_write[bank]  <= 1'b0;
      end else begin
        link_a_enable[bank] <= refill_here || link_here;
        link_a_write[bank]  <= link_here;
      end
    end

    clock_gate u_link_a_gate (
      .clk         (clk),
      .enable      (refill_here || link_here),
      .test_enable (scan_enable),
      .gated_clk   (link_a_clock)
    );

    always_ff @(posedge link_a_clock) begin
      link_a_row  <= decision_slot ? refill_row : link_slot[SLOT_BITS-1:2];
      link_a_word <= 16'(link_next);
    end

    assign link_a_address[bank]    = link_a_row;
    assign link_a_write_data[bank] = link_a_word;

    // Link bank port B
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_b_enable[bank] <= 1'b0;
        link_b_write[bank]  <= 1'b0;
      end else begin
        link_b_enable[bank] <= push_here || pop_here;
        link_b_write[bank]  <= push_here;
      end
    end

    clock_gate u_link_b_gate (
      .clk         (clk),
      .enable      (push_here || pop_here),
      .test_enable (scan_enable),
      .gated_clk   (link_b_clock)
    );

    always_ff @(posedge link_b_clock) begin
      link_b_row  <= push_here ? push_slot[SLOT_BITS-1:2] : pop_slot[SLOT_BITS-1:2];
      link_b_word <= push_word;
    end

    assign link_b_address[bank]    = link_b_row;
    assign link_b_write_data[bank] = link_b_word;

  end

endmodule
