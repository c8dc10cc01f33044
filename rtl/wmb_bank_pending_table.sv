// Pending-read table

module wmb_bank_pending_table
  import wmb_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n_sync,

  // read that waits for its entry's fill, from B2
  input  logic                   insert,
  input  logic [INDEX_WIDTH-1:0] insert_index,
  input  logic [11:0]            insert_tag,

  // fill merge entering B1 claims the reads of its entry
  input  logic [INDEX_WIDTH-1:0] claim_index,
  input  logic                   claim,
  output logic                   claim_first_valid,
  output logic [11:0]            claim_first_tag,

  // further reads of that entry, answered one a cycle
  output logic                   answer_valid,
  output logic [INDEX_WIDTH-1:0] answer_index,
  output logic [11:0]            answer_tag,
  input  logic                   answer_take,

  output logic [3:0]             count
);

  localparam int SLOTS = 4;

  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0]                  slot_answering;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0] slot_index;
  logic [SLOTS-1:0][11:0]            slot_tag;

  logic [SLOTS-1:0] claim_match;
  logic [SLOTS-1:0] claim_first;
  logic [SLOTS-1:0] answer_first;
  logic [SLOTS-1:0] free_first;
  logic             free_unused;

  // Find the reads of the filled entry
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      claim_match[slot] = slot_valid[slot] & ~slot_answering[slot] & (slot_index[slot] == claim_index);
    end
  end

  wmb_bank_first_one #(.WIDTH(SLOTS)) u_claim_first (
    .request (claim_match),
    .grant   (claim_first),
    .any     (claim_first_valid)
  );

  wmb_bank_first_one #(.WIDTH(SLOTS)) u_answer_first (
    .request (slot_answering),
    .grant   (answer_first),
    .any     (answer_valid)
  );

  wmb_bank_first_one #(.WIDTH(SLOTS)) u_free_first (
    .request (~slot_valid),
    .grant   (free_first),
    .any     (free_unused)
  );


  // Read out the chosen slots
  always_comb begin
    claim_first_tag = '0;
    answer_index    = '0;
    answer_tag      = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      claim_first_tag = claim_first_tag | (slot_tag[slot] & {12{claim_first[slot]}});
      answer_index    = answer_index | (slot_index[slot] & {INDEX_WIDTH{answer_first[slot]}});
      answer_tag      = answer_tag | (slot_tag[slot] & {12{answer_first[slot]}});
    end
  end

  // Update the slots
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      slot_valid     <= '0;
      slot_answering <= '0;
      count          <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (insert & free_first[slot]) begin
          slot_valid[slot]     <= 1'b1;
          slot_answering[slot] <= 1'b0;
        end else if (claim & claim_first[slot]) begin
          slot_valid[slot] <= 1'b0;
        end else if (claim & claim_match[slot]) begin
          slot_answering[slot] <= 1'b1;
        end else if (answer_take & answer_first[slot]) begin
          slot_valid[slot]     <= 1'b0;
          slot_answering[slot] <= 1'b0;
        end
      end
      count <= count + 4'(insert) - 4'(claim & claim_first_valid) - 4'(answer_take);
    end
  end

  // Slot contents need no reset
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (insert & free_first[slot]) begin
        slot_index[slot] <= insert_index;
        slot_tag[slot]   <= insert_tag;
      end
    end
  end

  // Check that the reservation in B1 left a slot for every waiting read
  assert property (@(posedge clk) disable iff (!rst_n_sync) insert |-> !(&slot_valid))
    else $error("pending-read table overflow");

endmodule
