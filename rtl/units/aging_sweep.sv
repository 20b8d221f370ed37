// ----------------------------------------------------------------------------
// aging_sweep.sv   Expiry sweep over the banks and head_store
// ----------------------------------------------------------------------------

module aging_sweep
  import yoakum_qm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic [TIME_BITS-1:0]          time_now,
  input  logic                          time_step,
  output logic                          aging_forced,

  // Bank traffic ahead of the sweep
  input  logic                          grant_pending,
  input  logic                          commit_pending,
  input  logic [1:0]                    commit_bank,
  input  logic                          store_valid,
  input  logic [SLOT_BITS-1:0]          store_slot,

  // Descriptor bank read and rewrite
  output logic                          read_valid,
  output logic [SLOT_BITS-1:0]          read_slot,
  output logic                          rewrite_valid,
  output logic [SLOT_BITS-1:0]          rewrite_slot,
  output logic [BANKS-1:0]              rewrite_expired,
  output logic                          rewrite_busy,
  output logic [1:0]                    rewrite_bank,
  input  logic [BANKS-1:0][63:0]        desc_read_data,

  // head_store visit
  output logic                          visit_valid,
  output logic [QUEUE_BITS-1:0]         visit_queue
);

  localparam int PACE_BITS = 4;
  localparam int DRAIN     = 7;
  localparam int STAGES    = 3;

  // Pacing and position
  logic [PACE_BITS-1:0]               pace;
  logic                               due;
  logic [SLOT_BITS-1:0]               position;
  logic [SLOT_BITS:0]                 remaining;
  logic [2:0]                         drain;

  // Reads in flight: issue, macro, capture
  logic [STAGES-1:0]                  stage_valid;
  logic [STAGES-1:0][SLOT_BITS-1:0]   stage_slot;
  logic [STAGES-1:0]                  stage_dirty;

  // Issue
  logic [2:0]                         grant_stage;
  logic                               wanted;
  logic                               blocked;

  // --------------------------------------------------------------------------
  // Pacing
  // --------------------------------------------------------------------------

  // A normal pass reads one slot every 16 cycles (2^15 cycles a pass) and
  // visits one queue of head_store at the same rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace <= '0;
      due  <= 1'b0;
    end else if (clear) begin
      pace <= '0;
      due  <= 1'b0;
    end else begin
      pace <= pace + 1'b1;
      if (pace == '1) begin
        due <= 1'b1;
      end else if (read_valid) begin
        due <= 1'b0;
      end
    end
  end

  assign visit_valid = pace == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_queue <= '0;
    end else if (clear) begin
      visit_queue <= '0;
    end else if (visit_valid) begin
      visit_queue <= visit_queue + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Forced pass
  // --------------------------------------------------------------------------

  // A time step restarts the pass from slot 0. The flag stays up a few
  // cycles after the last rewrite so that refills read before it still
  // land in head_store marked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aging_forced <= 1'b0;
      remaining    <= '0;
      drain        <= '0;
    end else if (clear) begin
      aging_forced <= 1'b0;
      remaining    <= '0;
      drain        <= '0;
    end else if (time_step) begin
      aging_forced <= 1'b1;
      remaining    <= (SLOT_BITS + 1)'(SLOTS);
      drain        <= 3'(DRAIN);
    end else if (remaining != '0) begin
      if (read_valid) begin
        remaining <= remaining - 1'b1;
      end
    end else if (stage_valid != '0) begin
      drain <= 3'(DRAIN);
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end else begin
      aging_forced <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // The checker's decision cycles are followed from its grant in a local
  // copy, as in queue_table, and no read is issued in one because the
  // refill owns the bank port there.
  copy_register #(
    .WIDTH (3)
  ) u_grant_stage (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({grant_stage[1:0], grant_pending}),
    .data_out (grant_stage)
  );

  // A grant in stage 2 can become a refill in the cycle of this read's
  // rewrite, so no read is issued behind one. The rewrite then never waits.
  // A read in the cycle of a time step is harmless, since the forced pass
  // that follows marks its word anyway.
  assign wanted  = remaining != '0 || (due && !aging_forced);
  assign blocked = grant_pending || grant_stage[2]
                   || (commit_pending && commit_bank == position[1:0])
                   || (stage_valid[STAGES-1] && stage_slot[STAGES-1][1:0] == position[1:0]);

  // A read in the first cycle of a flush is harmless as well, because the
  // flush drops it from the stages, so the flush is left out of the bank
  // enables.
  assign read_valid = wanted && !blocked;
  assign read_slot  = position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (clear) begin
      position <= '0;
    end else if (time_step) begin
      position <= '0;
    end else if (read_valid) begin
      position <= position + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Reads in flight
  // --------------------------------------------------------------------------

  // An enqueue write to the slot between the read and the rewrite makes
  // the word stale, and the rewrite is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[0]  <= position;
    stage_dirty[0] <= 1'b0;
    for (int s = 1; s < STAGES; s++) begin
      stage_slot[s]  <= stage_slot[s-1];
      stage_dirty[s] <= stage_dirty[s-1] || (store_valid && store_slot == stage_slot[s-1]);
    end
  end

  // --------------------------------------------------------------------------
  // Rewrite
  // --------------------------------------------------------------------------

  // Now after the deadline, modulo 2^32. The borrow into bit 31 of the
  // difference comes from a tree of per-bit compares, because synthesis
  // turns a subtraction into one ripple chain, which does not fit behind
  // the read capture.
  function automatic logic after_deadline(input logic [TIME_BITS-1:0] now,
                                          input logic [TIME_BITS-1:0] deadline);
    logic [TIME_BITS-1:0] below;
    logic [TIME_BITS-1:0] equal;

    below = {1'b0, ~now[TIME_BITS-2:0] & deadline[TIME_BITS-2:0]};
    equal = {1'b1, ~(now[TIME_BITS-2:0] ^ deadline[TIME_BITS-2:0])};

    for (int width = 1; width < TIME_BITS; width *= 2) begin
      for (int i = 0; i + width < TIME_BITS; i += 2 * width) begin
        below[i] = below[i + width] | (equal[i + width] & below[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end

    return !(equal[0] && now[TIME_BITS-1] == deadline[TIME_BITS-1])
           && !(now[TIME_BITS-1] ^ deadline[TIME_BITS-1] ^ below[0]);
  endfunction

  // Every word read is written back, with its expired bit brought up to
  // date. The rewrite then does not wait for the deadline compare, which
  // runs on each bank's read data in parallel and feeds only the bit.
  assign rewrite_busy = stage_valid[STAGES-1];
  assign rewrite_bank = stage_slot[STAGES-1][1:0];
  assign rewrite_slot = stage_slot[STAGES-1];

  assign rewrite_valid = rewrite_busy && !stage_dirty[STAGES-1] && !clear;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    descriptor_t          word;
    logic [TIME_BITS-1:0] now;

    // Each bank compares with its own copy of the time, a cycle late, so
    // that the compare sits between the bank's read capture and its write
    // word. A mark that comes a cycle late is made on the next visit.
    copy_register #(
      .WIDTH (TIME_BITS)
    ) u_time_copy (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (time_now),
      .data_out (now)
    );

    assign word = desc_read_data[bank];

    assign rewrite_expired[bank] = word.expired || aging_forced || after_deadline(now, word.deadline);

  end

endmodule
