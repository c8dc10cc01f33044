// Fills held behind a write-back

module wmb_bank_held_fills
  import wmb_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n_sync,

  // new entry whose fill waits for the write-back of a closed one
  input  logic                   insert,
  input  logic [INDEX_WIDTH-1:0] insert_closed,
  input  logic [INDEX_WIDTH-1:0] insert_entry,

  // does a fill wait for the write-back candidate, or for the entry of the fill in B1
  input  logic [INDEX_WIDTH-1:0] candidate_index,
  output logic                   candidate_waited,
  input  logic [INDEX_WIDTH-1:0] fill_index,
  output logic                   fill_waited,

  // write-back in B2 releases the fill that waits for it
  input  logic                   writeback,
  input  logic [INDEX_WIDTH-1:0] writeback_index,
  output logic                   release_valid,
  output logic [INDEX_WIDTH-1:0] release_entry,

  output logic [2:0]             count
);

  localparam int SLOTS = 4;

  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0] slot_closed;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0] slot_entry;
  logic [SLOTS-1:0]                  slot_match;
  logic [SLOTS-1:0]                  free_first;
  logic                              free_unused;

  // Find the fill waiting for this write-back
  always_comb begin
    release_entry = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_match[slot] = writeback & slot_valid[slot] & (slot_closed[slot] == writeback_index);
      release_entry    = release_entry | (slot_entry[slot] & {INDEX_WIDTH{slot_match[slot]}});
    end
  end

  assign release_valid = |slot_match;

  // A write-back reserves a second request slot only when a fill waits for it
  always_comb begin
    candidate_waited = 1'b0;
    fill_waited      = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      candidate_waited = candidate_waited | (slot_valid[slot] & (slot_closed[slot] == candidate_index));
      fill_waited      = fill_waited | (slot_valid[slot] & (slot_closed[slot] == fill_index));
    end
  end

  wmb_bank_first_one #(.WIDTH(SLOTS)) u_free_first (
    .request (~slot_valid),
    .grant   (free_first),
    .any     (free_unused)
  );

  // Update the slots
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      slot_valid <= '0;
      count      <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (insert & free_first[slot]) begin
          slot_valid[slot] <= 1'b1;
        end else if (slot_match[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      count <= count + 3'(insert) - 3'(release_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (insert & free_first[slot]) begin
        slot_closed[slot] <= insert_closed;
        slot_entry[slot]  <= insert_entry;
      end
    end
  end

  // Check that the reservation in B1 left a slot for every held fill
  assert property (@(posedge clk) disable iff (!rst_n_sync) insert |-> !(&slot_valid))
    else $error("held-fill table overflow");

endmodule
