// Read responses and response credits

module wmb_bank_response (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  // answer from B4, from the entry, the merged fill or a read miss
  input  logic         from_entry,
  input  logic         from_merge,
  input  logic         from_array,
  input  logic [11:0]  tag,
  input  logic [255:0] entry_data,
  input  logic [3:0]   entry_poison,
  input  logic [255:0] merge_data,
  input  logic [3:0]   merge_poison,
  input  logic [255:0] array_data,
  input  logic [3:0]   array_uncorrectable,
  input  logic [3:0]   array_corrected,

  // response credits, reserved in B1, given back by a read miss in B2
  input  logic         credit_take,
  input  logic         credit_release,
  output logic         credit_available,

  // responses to the top
  output logic         rsp_valid,
  output logic [11:0]  rsp_tag,
  output logic [255:0] rsp_data,
  output logic [7:0]   rsp_status,
  input  logic         rsp_credit
);

  logic       respond;
  logic       credit_in;
  logic [3:0] credits;

  assign respond = from_entry | from_merge | from_array;

  // Count free response slots in the top
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_in <= 1'b0;
      credits   <= 4'd8;
      rsp_valid <= 1'b0;
    end else begin
      credit_in <= rsp_credit;
      credits   <= credits + 4'(credit_in) + 4'(credit_release) - 4'(credit_take);
      rsp_valid <= respond;
    end
  end

  assign credit_available = credits != 4'd0;

  // Word status: a stored word is poisoned or clean, a read miss may also be corrected
  logic [7:0]   status;
  logic [255:0] data;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      status[2*word+1] = (from_entry & entry_poison[word]) | (from_merge & merge_poison[word]) | (from_array & array_uncorrectable[word]);
      status[2*word]   = from_array & array_corrected[word];
    end
  end

  assign data = ({256{from_entry}} & entry_data) | ({256{from_merge}} & merge_data) | ({256{from_array}} & array_data);

  // Response register on a gated clock
  logic response_clk;

  wmb_clock_gate u_gate (
    .clk        (clk),
    .enable     (respond),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_tag    <= tag;
    rsp_data   <= data;
    rsp_status <= status;
  end

endmodule
