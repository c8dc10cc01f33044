// Response storage of one partition

module wmb_top_response_buffer (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  // response pins of the partition
  input  logic         rsp_valid,
  input  logic [11:0]  rsp_tag,
  input  logic [255:0] rsp_data,
  input  logic [7:0]   rsp_status,
  output logic         rsp_credit,

  // oldest response held, {tag, status, data}
  output logic         candidate_valid,
  output logic [275:0] candidate,
  input  logic         pop
);

  logic         landing_valid;
  logic         landing_held;
  logic         landing_full;
  logic         landing_free;
  logic         landing_clk;
  logic [275:0] landing;
  localparam int SLOTS = 7;

  logic [275:0] slot_head [SLOTS];
  logic [SLOTS-1:0] slot_clk;
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] read_slot;
  logic [SLOTS-1:0] stored;
  logic         stored_any;
  logic         stored_all;
  logic         pop_stored;
  logic         hold;
  logic         enqueue;
  logic [275:0] offered;

  // The landing register and seven slots hold the eight responses that the
  // partition may send under its credits. The landing register keeps its
  // response while the slots are full, also in a cycle that pops one, so
  // that the slot enables do not wait for the pop. The partition
  // then has no credit left, and a credit returned by the pop brings no
  // response before the held one has moved on in the next cycle.
  assign landing_full = landing_valid | landing_held;
  assign stored_any = stored[0];
  assign stored_all = stored[SLOTS-1];
  assign pop_stored = pop & stored_any;
  assign hold = landing_full & stored_all;
  assign landing_free = landing_full & ~stored_all;

  // A landed response leaves at once when nothing older is stored,
  // otherwise it moves into the next free slot
  assign enqueue = landing_free & ~(pop & ~stored_any);

  // Capture the valid pin every cycle, with no logic in front
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      landing_valid <= 1'b0;
      landing_held  <= 1'b0;
    end else begin
      landing_valid <= rsp_valid;
      landing_held  <= hold;
    end
  end

  // Capture the response pins unless a held response must stay
  wmb_clock_gate u_landing_gate (
    .clk        (clk),
    .enable     (~hold),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing <= {rsp_tag, rsp_status, rsp_data};
  end

  // Count stored responses in a thermometer code. Bit k is set while more
  // than k responses are stored.
  logic [SLOTS-1:0] stored_next;
  logic [SLOTS-1:0] read_slot_next;

  always_comb begin
    stored_next = stored;
    if (enqueue && !pop_stored) begin
      stored_next = {stored[SLOTS-2:0], 1'b1};
    end else if (pop_stored && !enqueue) begin
      stored_next = {1'b0, stored[SLOTS-1:1]};
    end
    read_slot_next = pop_stored ? {read_slot[SLOTS-2:0], read_slot[SLOTS-1]} : read_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stored <= '0;
    end else begin
      stored <= stored_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_slot <= SLOTS'(1);
    end else if (enqueue) begin
      write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_slot <= SLOTS'(1);
    end else begin
      read_slot <= read_slot_next;
    end
  end

  // Select the offered response from a register of its own: the oldest stored one, else
  // the landed one. Four copies each drive a quarter of the bits, because one select
  // for all 276 bits of the eight sources took a tree of buffers that cost the merge
  // register its setup time.
  localparam int COPIES = 4;
  localparam int SHARE = 276 / COPIES;

  logic [COPIES-1:0][SLOTS:0] offer_select;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (!rst_n_sync) begin
        offer_select[copy] <= {1'b1, SLOTS'(0)};
      end else begin
        offer_select[copy] <= {~stored_next[0], read_slot_next & {SLOTS{stored_next[0]}}};
      end
    end
  end

  // Copy the landed response into the free slot at the write pointer. The
  // copy is also made when the response leaves at once, and the pointer then
  // stays, so the enable needs no pop from the merge.
  for (genvar k = 0; k < SLOTS; k++) begin : gen_slot
    wmb_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (landing_free & write_slot[k]),
      .scan_en    (scan_en),
      .rst_n_sync (rst_n_sync),
      .gated_clk  (slot_clk[k])
    );

    logic [275:0] slot;

    always_ff @(posedge slot_clk[k]) begin
      slot <= landing;
    end

    assign slot_head[k] = slot;
  end

  // Offer the selected response
  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      offered[copy*SHARE +: SHARE] = landing[copy*SHARE +: SHARE] & {SHARE{offer_select[copy][SLOTS]}};
      for (int k = 0; k < SLOTS; k++) begin
        offered[copy*SHARE +: SHARE] = offered[copy*SHARE +: SHARE]
                                     | (slot_head[k][copy*SHARE +: SHARE] & {SHARE{offer_select[copy][k]}});
      end
    end
  end

  assign candidate_valid = landing_full | stored_any;
  assign candidate = offered;

  // Return a credit for each response that leaves
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      rsp_credit <= 1'b0;
    end else begin
      rsp_credit <= pop;
    end
  end

  // Check that the partition keeps to its eight credits
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      assert (!(pop && !candidate_valid));
      assert (!(landing_valid && landing_held));
      assert (offer_select[0] == {~stored_any, read_slot & {SLOTS{stored_any}}});
    end
  end

endmodule
