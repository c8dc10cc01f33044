// Response merge of two neighbouring partitions

module wmb_top_half_merge (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  // partition with the even index
  input  logic         even_rsp_valid,
  input  logic [11:0]  even_rsp_tag,
  input  logic [255:0] even_rsp_data,
  input  logic [7:0]   even_rsp_status,
  output logic         even_rsp_credit,

  // partition with the odd index
  input  logic         odd_rsp_valid,
  input  logic [11:0]  odd_rsp_tag,
  input  logic [255:0] odd_rsp_data,
  input  logic [7:0]   odd_rsp_status,
  output logic         odd_rsp_credit,

  // towards the centre arbiter
  output logic         candidate_valid,
  output logic [275:0] candidate,
  input  logic         take
);

  logic         even_valid;
  logic         odd_valid;
  logic [275:0] even_candidate;
  logic [275:0] odd_candidate;
  logic         pick_odd;
  logic         odd_last;
  logic         offered;
  logic         merged_valid;
  logic         merged_load;
  logic         merged_clk;
  logic [275:0] merged;

  wmb_top_response_buffer u_even_buffer (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .scan_en         (scan_en),
    .rsp_valid       (even_rsp_valid),
    .rsp_tag         (even_rsp_tag),
    .rsp_data        (even_rsp_data),
    .rsp_status      (even_rsp_status),
    .rsp_credit      (even_rsp_credit),
    .candidate_valid (even_valid),
    .candidate       (even_candidate),
    .pop             (merged_load & ~pick_odd)
  );

  wmb_top_response_buffer u_odd_buffer (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .scan_en         (scan_en),
    .rsp_valid       (odd_rsp_valid),
    .rsp_tag         (odd_rsp_tag),
    .rsp_data        (odd_rsp_data),
    .rsp_status      (odd_rsp_status),
    .rsp_credit      (odd_rsp_credit),
    .candidate_valid (odd_valid),
    .candidate       (odd_candidate),
    .pop             (merged_load & pick_odd)
  );

  // Alternate between the two partitions when both have a response
  assign pick_odd = odd_valid & (~even_valid | ~odd_last);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      odd_last <= 1'b0;
    end else if (merged_load) begin
      odd_last <= pick_odd;
    end
  end

  // Load the merged register when it is empty or the centre takes it. Only
  // this register's outputs run to the centre, so the buffers can stay under
  // their partitions.
  assign offered = even_valid | odd_valid;
  assign merged_load = offered & (~merged_valid | take);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= offered | (merged_valid & ~take);
    end
  end

  wmb_clock_gate u_merged_gate (
    .clk        (clk),
    .enable     (merged_load),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged <= pick_odd ? odd_candidate : even_candidate;
  end

  assign candidate_valid = merged_valid;
  assign candidate = merged;

  // Check that the centre takes only a held response
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      assert (!(take && !merged_valid));
    end
  end

endmodule
