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
    .pop             (take & ~pick_odd)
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
    .pop             (take & pick_odd)
  );

  // Alternate between the two partitions when both have a response
  assign pick_odd = odd_valid & (~even_valid | ~odd_last);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      odd_last <= 1'b0;
    end else if (take) begin
      odd_last <= pick_odd;
    end
  end

  assign candidate_valid = even_valid | odd_valid;
  assign candidate = pick_odd ? odd_candidate : even_candidate;

endmodule
