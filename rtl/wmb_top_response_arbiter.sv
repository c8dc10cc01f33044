// Centre response arbiter and NoC response register

module wmb_top_response_arbiter (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  // merge registers of banks 0 and 1 (west) and banks 2 and 3 (east)
  input  logic         west_valid,
  input  logic [275:0] west_candidate,
  output logic         west_take,
  input  logic         east_valid,
  input  logic [275:0] east_candidate,
  output logic         east_take,

  // NoC response port
  output logic         noc_rsp_valid,
  input  logic         noc_rsp_ready,
  output logic [11:0]  noc_rsp_tag,
  output logic [255:0] noc_rsp_data,
  output logic [7:0]   noc_rsp_status
);

  logic         pick_east;
  logic         east_last;
  logic         take;
  logic [275:0] incoming;
  logic         output_valid;
  logic         output_free;
  logic         output_load;
  logic         output_clk;
  logic [275:0] output_next;
  logic         spare_valid;
  logic         spare_load;
  logic         spare_clk;
  logic [275:0] spare;

  // Take a response whenever the spare register is empty. The decision does
  // not wait for noc_rsp_ready, which arrives late from the distant router.
  assign take = (west_valid | east_valid) & ~spare_valid;
  assign pick_east = east_valid & (~west_valid | ~east_last);
  assign west_take = take & ~pick_east;
  assign east_take = take & pick_east;
  assign incoming = pick_east ? east_candidate : west_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      east_last <= 1'b0;
    end else if (take) begin
      east_last <= pick_east;
    end
  end

  // Fill the output register first, and the spare while the output waits
  assign output_free = ~output_valid | noc_rsp_ready;
  assign output_load = output_free & (spare_valid | take);

  // Load the spare on every take, since it is read only while marked valid. Its clock gate then does
  // not wait for noc_rsp_ready, which misses setup at that gate's early clock.
  assign spare_load = take;
  assign output_next = spare_valid ? spare : incoming;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      output_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else begin
      output_valid <= spare_valid | take | ~output_free;
      spare_valid  <= (spare_valid | take) & ~output_free;
    end
  end

  wmb_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {noc_rsp_tag, noc_rsp_status, noc_rsp_data} <= output_next;
  end

  wmb_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_load),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  assign noc_rsp_valid = output_valid;

endmodule
