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

  localparam int SLOTS = 8;
  localparam int COPIES = 4;
  localparam int SHARE = 276 / COPIES;

  logic                   arrived;
  logic [3:0]             held_count;
  logic [3:0]             held;
  logic [SLOTS-1:0]       write_slot;
  logic [SLOTS-1:0]       landing_slot;
  logic [SLOTS-1:0]       read_slot;
  logic [SLOTS-1:0]       read_slot_next;
  logic [SLOTS-1:0]       slot_clk;
  logic [275:0]           slot_data [SLOTS];
  logic [275:0]           offered;

  // Register the valid straight from the pin, and count the response that landed at the
  // last edge with those before it
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      arrived <= 1'b0;
    end else begin
      arrived <= rsp_valid;
    end
  end

  assign held = held_count + 4'(arrived);
  assign landing_slot = arrived ? {write_slot[SLOTS-2:0], write_slot[SLOTS-1]} : write_slot;

  // Pointers and the count of held responses
  assign read_slot_next = pop ? {read_slot[SLOTS-2:0], read_slot[SLOTS-1]} : read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_slot <= SLOTS'(1);
      read_slot  <= SLOTS'(1);
      held_count <= '0;
      rsp_credit <= 1'b0;
    end else begin
      write_slot <= landing_slot;
      read_slot  <= read_slot_next;
      held_count <= held - 4'(pop);
      rsp_credit <= pop;
    end
  end

  // Write the next free slot straight from the pins in every cycle, valid or not, so that
  // the enables come from registers alone and no register copies another. The slot is
  // free unless all eight hold a response, and then the partition has no credit left.
  for (genvar k = 0; k < SLOTS; k++) begin : gen_slot
    wmb_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (landing_slot[k] & (held != 4'd8)),
      .scan_en    (scan_en),
      .rst_n_sync (rst_n_sync),
      .gated_clk  (slot_clk[k])
    );

    logic [275:0] slot;

    always_ff @(posedge slot_clk[k]) begin
      slot <= {rsp_tag, rsp_status, rsp_data};
    end

    assign slot_data[k] = slot;
  end

  // Select the oldest response from registers of their own. Four copies of the read
  // pointer each drive a quarter of the bits, because one select for all 276 bits of the
  // eight slots took a tree of buffers that cost the merge register its setup time.
  logic [COPIES-1:0][SLOTS-1:0] offer_select;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (!rst_n_sync) begin
        offer_select[copy] <= SLOTS'(1);
      end else begin
        offer_select[copy] <= read_slot_next;
      end
    end
  end

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      offered[copy*SHARE +: SHARE] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        offered[copy*SHARE +: SHARE] = offered[copy*SHARE +: SHARE]
                                     | (slot_data[k][copy*SHARE +: SHARE] & {SHARE{offer_select[copy][k]}});
      end
    end
  end

  assign candidate_valid = held != 4'd0;
  assign candidate = offered;

  // Check that the partition keeps to its eight credits
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      assert (!(pop && !candidate_valid));
      assert (!(arrived && held_count == 4'd8));
      assert (offer_select[0] == read_slot);
    end
  end

endmodule
