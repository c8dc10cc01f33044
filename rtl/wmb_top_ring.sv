// Ring node 0 and the ring output register

module wmb_top_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n_sync,
  input  logic       rst_n,
  input  logic [6:0] queue_level_gray,

  // ring ports of the top
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  // ring through the partitions
  output logic       bank_ring_in_valid,
  output logic [7:0] bank_ring_in_data,
  input  logic       bank_ring_out_valid,
  input  logic [7:0] bank_ring_out_data
);

  logic        core_running;
  logic [6:0]  level_gray;
  logic [6:0]  level;
  logic        reg_write;
  logic [2:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic [15:0] scratch;
  logic        last_valid;

  // Bring the core reset into the ring domain. The synchronizer clears at
  // once when rst_n asserts, so node 0 stops claiming frames without waiting
  // for a ring_clk edge. It releases two ring cycles after rst_n, which is
  // always after the core's own release two clk cycles after rst_n.
  wmb_reset_sync u_core_state_sync (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_running)
  );

  // Sample the queue level
  wmb_sync #(
    .WIDTH (7)
  ) u_level_sync (
    .clk        (ring_clk),
    .rst_n_sync (ring_rst_n_sync),
    .async_in   (queue_level_gray),
    .sync_out   (level_gray)
  );

  // Convert the sampled level from Gray code
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      level[i] = ^(level_gray >> i);
    end
  end

  wmb_ring_node u_node (
    .ring_clk        (ring_clk),
    .ring_rst_n_sync (ring_rst_n_sync),
    .core_in_reset   (~core_running),
    .node_id         (3'd0),
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (bank_ring_in_valid),
    .out_data        (bank_ring_in_data),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  // Scratch register, the only writable one of node 0
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      scratch <= 16'h0000;
    end else if (reg_write && reg_addr == 3'd0) begin
      scratch <= reg_wdata;
    end
  end

  // Read registers SCRATCH, ID and QUEUE
  always_comb begin
    case (reg_addr)
      3'd0:    reg_rdata = scratch;
      3'd1:    reg_rdata = 16'h574D;
      3'd2:    reg_rdata = {9'd0, level};
      default: reg_rdata = 16'h0000;
    endcase
  end

  // Register the frame once more after the last partition
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      last_valid    <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      last_valid    <= bank_ring_out_valid;
      ring_out_data <= bank_ring_out_data;
    end
  end

  // Drop valid as soon as the ring reset asserts
  assign ring_out_valid = last_valid & ring_rst_n_sync;

endmodule
