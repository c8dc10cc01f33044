// Request input slots and FIFO

module wmb_bank_request_fifo (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  // requests from the top
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [28:0]  req_addr,
  input  logic [11:0]  req_tag,
  input  logic [31:0]  req_mask,
  input  logic [255:0] req_data,
  output logic         req_credit,

  // head offered to B1
  output logic         head_valid,
  output logic         head_write,
  output logic [28:0]  head_addr,
  output logic [31:0]  head_mask,
  output logic [2:0]   head_slot,
  input  logic         head_take,

  // slot read by the operation in B2
  input  logic [2:0]   read_slot,
  output logic [11:0]  read_tag,
  output logic [31:0]  read_mask,
  output logic [255:0] read_data,

  // stores waiting here, for OCCUPANCY
  output logic [3:0]   stores_waiting
);

  localparam int SLOTS = 8;

  logic [2:0]   write_pointer;
  logic [2:0]   landing_slot;
  logic [2:0]   issue_pointer;
  logic [7:0]   issue_select;
  logic [7:0]   address_select;
  logic [3:0]   waiting_count;
  logic [3:0]   waiting;
  logic         arrived;

  logic [SLOTS-1:0]         slot_write;
  logic [SLOTS-1:0][28:0]   slot_addr;
  logic [SLOTS-1:0][11:0]   slot_tag;
  logic [SLOTS-1:0][31:0]   slot_mask;
  logic [SLOTS-1:0][255:0]  slot_data;

  // Register the valid straight from the port; the reset keeps a request that
  // arrives during the core reset out
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      arrived <= 1'b0;
    end else begin
      arrived <= req_valid;
    end
  end

  // Count the request that landed at the last edge with those before it
  assign landing_slot = write_pointer + 3'(arrived);
  assign waiting      = waiting_count + 4'(arrived);

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_pointer  <= '0;
      issue_pointer  <= '0;
      issue_select   <= 8'b0000_0001;
      address_select <= 8'b0000_0001;
      waiting_count  <= '0;
      req_credit     <= 1'b0;
    end else begin
      write_pointer  <= landing_slot;
      issue_pointer  <= issue_pointer + 3'(head_take);
      if (head_take) begin
        issue_select   <= {issue_select[6:0], issue_select[7]};
        address_select <= {address_select[6:0], address_select[7]};
      end
      waiting_count  <= waiting - 4'(head_take);
      req_credit     <= head_take;
    end
  end

  // Write the next free slot straight from the port in every cycle, valid or
  // not, so that the write enable comes from registers alone. A slot is free
  // unless all eight wait, and the slot that B2 reads is written at the earliest
  // at the end of that read.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_enable;
    logic slot_clk;

    assign slot_enable = (landing_slot == 3'(slot)) & (waiting != 4'd8);

    wmb_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_enable),
      .scan_en    (scan_en),
      .rst_n_sync (rst_n_sync),
      .gated_clk  (slot_clk)
    );

    logic         stored_write;
    logic [28:0]  stored_addr;
    logic [11:0]  stored_tag;
    logic [31:0]  stored_mask;
    logic [255:0] stored_data;

    always_ff @(posedge slot_clk) begin
      stored_write <= req_write;
      stored_addr  <= req_addr;
      stored_tag   <= req_tag;
      stored_mask  <= req_mask;
      stored_data  <= req_data;
    end

    assign slot_write[slot] = stored_write;
    assign slot_addr[slot]  = stored_addr;
    assign slot_tag[slot]   = stored_tag;
    assign slot_mask[slot]  = stored_mask;
    assign slot_data[slot]  = stored_data;
  end

  // Head of the queue for B1. A one-hot select keeps the mux in front of the CAM
  // short, and the sector has a copy of its own to halve the select's load.
  always_comb begin
    head_write = 1'b0;
    head_addr  = '0;
    head_mask  = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_write = head_write | (slot_write[slot] & issue_select[slot]);
      head_addr  = head_addr | (slot_addr[slot] & {29{address_select[slot]}});
      head_mask  = head_mask | (slot_mask[slot] & {32{issue_select[slot]}});
    end
  end

  assign head_valid = waiting != 4'd0;
  assign head_slot  = issue_pointer;

  // Slot contents for B2. The credit went back when the request left for B1; the
  // slot stays intact for this read because a new request needs that credit to
  // cross a register in the top and one here before it can land in the slot.
  assign read_tag  = slot_tag[read_slot];
  assign read_mask = slot_mask[read_slot];
  assign read_data = slot_data[read_slot];

  // Count the stores among the waiting requests
  always_comb begin
    stores_waiting = '0;
    for (int position = 0; position < SLOTS; position++) begin
      if (4'(position) < waiting) begin
        stores_waiting = stores_waiting + 4'(slot_write[issue_pointer + 3'(position)]);
      end
    end
  end

  // Check that the top never sends without a free slot
  assert property (@(posedge clk) disable iff (!rst_n_sync) req_valid |-> waiting != 4'd8)
    else $error("request without a free slot");

endmodule
