// Configuration and error counters, core side

module wmb_bank_status #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n_sync,

  // events of the pipeline
  input  logic [3:0]  corrected_words,
  input  logic [3:0]  poisoned_words,
  input  logic [6:0]  valid_count,
  input  logic        writeback_released,
  input  logic        writeback_sent,
  input  logic [3:0]  stores_waiting,
  input  logic        store_in_lookup,

  // ring side, asynchronous
  input  logic        ring_rst_n_sync,
  input  logic        config_toggle,
  input  logic [15:0] config_high_water,
  input  logic [15:0] config_age_limit,
  input  logic        counter_request,
  input  logic        clear_corrected_toggle,
  input  logic        clear_poisoned_toggle,

  // configuration in the core
  output logic [15:0] high_water,
  output logic [15:0] age_limit,

  // counter snapshot, held for the ring
  output logic        counter_ack,
  output logic [15:0] snapshot_corrected,
  output logic [15:0] snapshot_poisoned,
  output logic [6:0]  snapshot_occupancy
);

  localparam logic [15:0] HIGH_WATER_DEFAULT = 16'(ENTRIES - 8);
  localparam logic [15:0] AGE_LIMIT_DEFAULT = 16'd8;

  // Synchronize the ring's reset state, toggles and counter request
  // (two-flop synchronizers). They and the registers they qualify are not reset by
  // the core reset, so the configuration and the handshake survive a core reset alone.
  logic ring_ready;
  logic toggle_sync;
  logic request_sync;
  logic ring_in_reset;
  logic clear_corrected_sync;
  logic clear_poisoned_sync;

  wmb_sync u_ring_ready_sync (
    .clk        (clk),
    .rst_n_sync (1'b1),
    .async_in   (ring_rst_n_sync),
    .sync_out   (ring_ready)
  );

  wmb_sync u_toggle_sync (
    .clk        (clk),
    .rst_n_sync (1'b1),
    .async_in   (config_toggle),
    .sync_out   (toggle_sync)
  );

  wmb_sync u_request_sync (
    .clk        (clk),
    .rst_n_sync (1'b1),
    .async_in   (counter_request),
    .sync_out   (request_sync)
  );

  wmb_sync u_clear_corrected_sync (
    .clk        (clk),
    .rst_n_sync (1'b1),
    .async_in   (clear_corrected_toggle),
    .sync_out   (clear_corrected_sync)
  );

  wmb_sync u_clear_poisoned_sync (
    .clk        (clk),
    .rst_n_sync (1'b1),
    .async_in   (clear_poisoned_toggle),
    .sync_out   (clear_poisoned_sync)
  );

  assign ring_in_reset = ~ring_ready;

  // Take the configuration on a toggle edge (toggle-qualified held data). The ring
  // changes its registers only together with the toggle and not again for three
  // ring cycles, so they are stable here when the edge is seen. A ring reset gives
  // the defaults.
  logic toggle_seen;

  always_ff @(posedge clk) begin
    if (ring_in_reset) begin
      toggle_seen <= toggle_sync;
      high_water  <= HIGH_WATER_DEFAULT;
      age_limit   <= AGE_LIMIT_DEFAULT;
    end else if (toggle_sync != toggle_seen) begin
      toggle_seen <= toggle_sync;
      high_water  <= config_high_water;
      age_limit   <= config_age_limit;
    end
  end

  // Clear a counter on its toggle edge, and hold both at zero in a ring reset
  logic clear_corrected_seen;
  logic clear_poisoned_seen;
  logic clear_corrected;
  logic clear_poisoned;

  always_ff @(posedge clk) begin
    clear_corrected_seen <= clear_corrected_sync;
    clear_poisoned_seen  <= clear_poisoned_sync;
  end

  assign clear_corrected = ring_in_reset | (clear_corrected_sync != clear_corrected_seen);
  assign clear_poisoned  = ring_in_reset | (clear_poisoned_sync != clear_poisoned_seen);

  // Count corrected and poisoned words, saturating
  logic        request_event;
  logic [15:0] corrected;
  logic [15:0] poisoned;
  logic [15:0] corrected_base;
  logic [15:0] poisoned_base;
  logic [16:0] corrected_sum;
  logic [16:0] poisoned_sum;

  assign request_event  = ~ring_in_reset & (request_sync != counter_ack);
  assign corrected_base = clear_corrected ? 16'd0 : corrected;
  assign poisoned_base  = clear_poisoned ? 16'd0 : poisoned;
  assign corrected_sum  = {1'b0, corrected_base} + 17'(corrected_words[0]) + 17'(corrected_words[1])
                        + 17'(corrected_words[2]) + 17'(corrected_words[3]);
  assign poisoned_sum   = {1'b0, poisoned_base} + 17'(poisoned_words[0]) + 17'(poisoned_words[1])
                        + 17'(poisoned_words[2]) + 17'(poisoned_words[3]);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      corrected <= '0;
      poisoned  <= '0;
    end else begin
      corrected <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      poisoned  <= poisoned_sum[16] ? 16'hFFFF : poisoned_sum[15:0];
    end
  end

  // Count what the bank holds: its entries, write-backs whose entry is free but whose
  // request waits for the array, and stores on their way from the request FIFO to an entry
  logic [2:0] writebacks_waiting;
  logic [6:0] occupancy;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      writebacks_waiting <= '0;
    end else begin
      writebacks_waiting <= writebacks_waiting + 3'(writeback_released) - 3'(writeback_sent);
    end
  end

  assign occupancy = valid_count + 7'(writebacks_waiting) + 7'(stores_waiting) + 7'(store_in_lookup);

  // Answer each request toggle with a snapshot (handshake-qualified held data). The
  // snapshot changes only here, after the ring has taken the previous one and sent a
  // new request, so it is stable whenever the ring samples it.
  always_ff @(posedge clk) begin
    if (ring_in_reset) begin
      counter_ack        <= 1'b0;
      snapshot_corrected <= '0;
      snapshot_poisoned  <= '0;
      snapshot_occupancy <= '0;
    end else if (request_event) begin
      counter_ack        <= request_sync;
      snapshot_corrected <= corrected_base;
      snapshot_poisoned  <= poisoned_base;
      snapshot_occupancy <= occupancy;
    end
  end

endmodule
