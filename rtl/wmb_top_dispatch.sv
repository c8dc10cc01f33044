// In-order dispatch to the partitions

module wmb_top_dispatch (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  // queue head
  input  logic         head_valid,
  input  logic         head_write,
  input  logic [28:0]  head_sector,
  input  logic [11:0]  head_tag,
  input  logic [31:0]  head_mask,
  input  logic [255:0] head_data,
  input  logic [3:0]   head_bank,
  output logic         head_taken,
  output logic         dispatch_free_next,
  output logic         dispatched,

  // request bus seen by every partition
  output logic [3:0]   req_valid,
  output logic         req_write,
  output logic [28:0]  req_addr,
  output logic [11:0]  req_tag,
  output logic [31:0]  req_mask,
  output logic [255:0] req_data,
  input  logic [3:0]   req_credit
);

  logic       bus_valid;
  logic [3:0] bus_bank;
  logic       bus_clk;
  logic       bus_free;
  logic       stalled;
  logic       bus_valid_next;
  logic [3:0] req_valid_next;
  logic [3:0] credit_returned;
  logic [3:0] credit_count [4];
  logic [3:0] credit_next [4];
  logic [3:0] credit_open;

  // Register returned credits at the partition pins
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_returned <= 4'd0;
    end else begin
      credit_returned <= req_credit;
    end
  end

  // Count free request slots of each partition
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_next[k] = credit_count[k] - {3'd0, req_valid[k]} + {3'd0, credit_returned[k]};
      credit_open[k] = (credit_next[k] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      for (int k = 0; k < 4; k++) begin
        credit_count[k] <= 4'd8;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        credit_count[k] <= credit_next[k];
      end
    end
  end

  // The bus register holds one request until its partition has a credit
  assign bus_free = ~bus_valid | dispatched;
  assign head_taken = bus_free & head_valid;
  assign stalled = bus_valid & ~dispatched;
  assign bus_valid_next = head_taken | stalled;

  // Send the request in the cycle after it is loaded, or once its credit returns
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      req_valid_next[k] = credit_open[k] & ((head_taken & head_bank[k]) | (stalled & bus_bank[k]));
    end
  end

  assign dispatch_free_next = ~bus_valid_next | (|req_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      bus_valid <= 1'b0;
      req_valid <= 4'd0;
    end else begin
      bus_valid <= bus_valid_next;
      req_valid <= req_valid_next;
    end
  end

  // Keep a copy of any req_valid at the queue, away from the long wires to
  // the partition pins
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      dispatched <= 1'b0;
    end else begin
      dispatched <= |req_valid_next;
    end
  end

  // Load the bus register from the memory outputs
  wmb_clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (head_taken),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_bank <= head_bank;
    req_write <= head_write;
    req_addr <= head_sector;
    req_tag <= head_tag;
    req_mask <= head_mask;
    req_data <= head_data;
  end

  // Check the credit counts
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      for (int k = 0; k < 4; k++) begin
        assert (credit_count[k] <= 4'd8);
        assert (!(req_valid[k] && credit_count[k] == 4'd0));
      end
      assert ((req_valid & (req_valid - 4'd1)) == 4'd0);
      assert (dispatched == (|req_valid));
    end
  end

endmodule
