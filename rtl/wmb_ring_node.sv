// Register ring node

module wmb_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n_sync,
  input  logic        core_in_reset,
  input  logic [2:0]  node_id,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        reg_write,
  output logic [2:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic [1:0] byte_index;
  logic       header;
  logic       claim;
  logic       claimed;
  logic       claimed_write;
  logic       low_byte;
  logic       high_byte;
  logic       read_low;
  logic       read_high;
  logic [7:0] read_high_data;
  logic [7:0] next_data;

  // Decode frame position
  assign header = in_valid & (byte_index == 2'd0);
  assign low_byte = in_valid & (byte_index == 2'd1);
  assign high_byte = in_valid & (byte_index == 2'd2);

  // A node whose core is in reset passes every frame unchanged
  assign claim = header & ~in_data[7] & (in_data[5:3] == node_id) & ~core_in_reset;

  assign read_low = low_byte & claimed & ~claimed_write;
  assign read_high = high_byte & claimed & ~claimed_write;

  // Count bytes within a frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      byte_index <= 2'd0;
    end else if (!in_valid || byte_index == 2'd2) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= byte_index + 2'd1;
    end
  end

  // Hold the claim and register of the frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      claimed       <= 1'b0;
      claimed_write <= 1'b0;
    end else if (header) begin
      claimed       <= claim;
      claimed_write <= claim & in_data[6];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      reg_addr <= 3'd0;
    end else if (claim) begin
      reg_addr <= in_data[2:0];
    end
  end

  // Collect write data
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      reg_wdata <= 16'd0;
    end else if (low_byte && claimed_write) begin
      reg_wdata[7:0] <= in_data;
    end else if (high_byte && claimed_write) begin
      reg_wdata[15:8] <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= high_byte & claimed_write;
    end
  end

  // Keep the upper read byte from the same sample as the lower one
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      read_high_data <= 8'd0;
    end else if (read_low) begin
      read_high_data <= reg_rdata[15:8];
    end
  end

  // Select outgoing byte
  always_comb begin
    if (claim) begin
      next_data = {1'b1, in_data[6:0]};
    end else if (read_low) begin
      next_data = reg_rdata[7:0];
    end else if (read_high) begin
      next_data = read_high_data;
    end else begin
      next_data = in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
    end else begin
      out_valid <= in_valid;
      out_data  <= next_data;
    end
  end

endmodule
