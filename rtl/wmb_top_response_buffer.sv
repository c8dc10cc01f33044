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
  logic [275:0] stored_head;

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
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stored <= '0;
    end else if (enqueue && !pop_stored) begin
      stored <= {stored[SLOTS-2:0], 1'b1};
    end else if (pop_stored && !enqueue) begin
      stored <= {1'b0, stored[SLOTS-1:1]};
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
    end else if (pop_stored) begin
      read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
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

    assign slot_head[k] = slot & {276{read_slot[k]}};
  end

  // Offer the oldest stored response, else the landed one
  always_comb begin
    stored_head = '0;
    for (int k = 0; k < SLOTS; k++) begin
      stored_head = stored_head | slot_head[k];
    end
  end

  assign candidate_valid = landing_full | stored_any;
  assign candidate = stored_any ? stored_head : landing;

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
    end
  end

endmodule
