// NoC request registers

module wmb_top_ingress (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         port_rst_n_sync,
  input  logic         scan_en,

  // NoC request port
  input  logic         noc_req_valid,
  output logic         noc_req_ready,
  input  logic         noc_req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]  noc_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  noc_req_tag,
  input  logic [31:0]  noc_req_mask,
  input  logic [255:0] noc_req_data,

  // free queue entries after this cycle's read, without and with a request
  // accepted in this cycle
  input  logic         room_if_idle,
  input  logic         room_if_accept,

  // accepted request, one cycle later
  output logic         request_valid,
  output logic         request_write,
  output logic [28:0]  request_sector,
  output logic [11:0]  request_tag,
  output logic [31:0]  request_mask,
  output logic [255:0] request_data
);

  logic ready_q;
  logic offered;
  logic valid_in;
  logic request_clk;

  // Drop ready as soon as rst_n asserts. The gate comes from a synchronizer
  // of its own, which clears at once and drives nothing else, so this output
  // stays one gate behind its registers.
  assign noc_req_ready = ready_q & port_rst_n_sync;

  // Register ready from the room left after this cycle. Whether the request
  // offered now is taken is known only a cycle later, so ready assumes it is.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ready_q <= 1'b0;
    end else if (noc_req_ready) begin
      ready_q <= room_if_accept;
    end else begin
      ready_q <= room_if_idle;
    end
  end

  // Register the valid pin every cycle, with no logic in front
  always_ff @(posedge clk) begin
    valid_in <= noc_req_valid;
  end

  // Remember whether ready was offered at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      offered <= 1'b0;
    end else begin
      offered <= noc_req_ready;
    end
  end

  assign request_valid = valid_in & offered;

  // Capture the request pins whenever ready is offered
  wmb_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (noc_req_ready),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write  <= noc_req_write;
    request_sector <= noc_req_addr[33:5];
    request_tag    <= noc_req_tag;
    request_mask   <= noc_req_mask;
    request_data   <= noc_req_data;
  end

endmodule
