// Bank registers on the ring clock

module wmb_bank_ring_registers #(
  parameter int ENTRIES = 64
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n_sync,
  input  logic        core_in_reset,

  // access from the ring node
  input  logic        reg_write,
  input  logic [2:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  // configuration to the core
  output logic        config_toggle,
  output logic [15:0] config_high_water,
  output logic [15:0] config_age_limit,

  // counter handshake with the core
  output logic        counter_request,
  output logic        clear_corrected_toggle,
  output logic        clear_poisoned_toggle,
  input  logic        counter_ack,
  input  logic [15:0] snapshot_corrected,
  input  logic [15:0] snapshot_poisoned,
  input  logic [6:0]  snapshot_occupancy
);

  localparam logic [15:0] HIGH_WATER_DEFAULT = 16'(ENTRIES - 8);
  localparam logic [15:0] AGE_LIMIT_DEFAULT = 16'd8;

  logic write_high_water;
  logic write_age_limit;
  logic write_corrected;
  logic write_poisoned;

  assign write_high_water = reg_write & (reg_addr == 3'd0);
  assign write_age_limit  = reg_write & (reg_addr == 3'd1);
  assign write_corrected  = reg_write & (reg_addr == 3'd2);
  assign write_poisoned   = reg_write & (reg_addr == 3'd3);

  // Configuration registers; every change flips the toggle that qualifies them in the core
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      config_high_water <= HIGH_WATER_DEFAULT;
      config_age_limit  <= AGE_LIMIT_DEFAULT;
      config_toggle     <= 1'b0;
    end else begin
      if (write_high_water) begin
        config_high_water <= reg_wdata;
      end
      if (write_age_limit) begin
        config_age_limit <= reg_wdata;
      end
      config_toggle <= config_toggle ^ (write_high_water | write_age_limit);
    end
  end

  // Send each counter clear at once as a toggle of its own
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      clear_corrected_toggle <= 1'b0;
      clear_poisoned_toggle  <= 1'b0;
    end else begin
      clear_corrected_toggle <= clear_corrected_toggle ^ write_corrected;
      clear_poisoned_toggle  <= clear_poisoned_toggle ^ write_poisoned;
    end
  end

  // Synchronize the core's acknowledge of the counter request (two-flop synchronizer)
  logic ack_sync;

  wmb_sync u_ack_sync (
    .clk        (ring_clk),
    .rst_n_sync (ring_rst_n_sync),
    .async_in   (counter_ack),
    .sync_out   (ack_sync)
  );

  // When the acknowledge matches the request, the core's snapshot is stable: take it
  // (handshake-qualified held data) and send the next request. A snapshot may predate
  // a clear when its request left before the clear's toggle or with it, so such a
  // snapshot is dropped and the counter reads 0 until the next one. The first answer
  // after a ring reset is dropped too.
  logic        answered;
  logic        stale_corrected;
  logic        stale_poisoned;
  logic [15:0] visible_corrected;
  logic [15:0] visible_poisoned;
  logic [6:0]  visible_occupancy;

  assign answered = ack_sync == counter_request;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      counter_request   <= 1'b0;
      stale_corrected   <= 1'b1;
      stale_poisoned    <= 1'b1;
      visible_corrected <= '0;
      visible_poisoned  <= '0;
      visible_occupancy <= '0;
    end else begin
      if (answered) begin
        counter_request   <= ~counter_request;
        visible_occupancy <= core_in_reset ? 7'd0 : snapshot_occupancy;
      end else if (core_in_reset) begin
        visible_occupancy <= '0;
      end
      stale_corrected <= write_corrected | (stale_corrected & ~answered);
      stale_poisoned  <= write_poisoned | (stale_poisoned & ~answered);
      if (write_corrected | core_in_reset) begin
        visible_corrected <= '0;
      end else if (answered & ~stale_corrected) begin
        visible_corrected <= snapshot_corrected;
      end
      if (write_poisoned | core_in_reset) begin
        visible_poisoned <= '0;
      end else if (answered & ~stale_poisoned) begin
        visible_poisoned <= snapshot_poisoned;
      end
    end
  end

  // Read the register that the node's frame names
  always_comb begin
    case (reg_addr)
      3'd0:    reg_rdata = config_high_water;
      3'd1:    reg_rdata = config_age_limit;
      3'd2:    reg_rdata = visible_corrected;
      3'd3:    reg_rdata = visible_poisoned;
      3'd4:    reg_rdata = {9'd0, visible_occupancy};
      3'd5:    reg_rdata = 16'(ENTRIES);
      default: reg_rdata = '0;
    endcase
  end

endmodule
