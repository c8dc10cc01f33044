// Merge engine bank partition

module wmb_bank #(
  parameter int ENTRIES = 64
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [2:0]   ring_node_id,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out,

  // requests from the top
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [28:0]  req_addr,
  input  logic [11:0]  req_tag,
  input  logic [31:0]  req_mask,
  input  logic [255:0] req_data,
  output logic         req_credit,

  // responses to the top
  output logic         rsp_valid,
  output logic [11:0]  rsp_tag,
  output logic [255:0] rsp_data,
  output logic [7:0]   rsp_status,
  input  logic         rsp_credit,

  // data-array requests
  output logic         da_req_valid,
  output logic         da_req_write,
  output logic [28:0]  da_req_addr,
  output logic [287:0] da_req_data,
  input  logic         da_req_credit,

  // data-array responses
  input  logic         da_rsp_valid,
  input  logic [287:0] da_rsp_data,
  output logic         da_rsp_credit,

  // register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

endmodule
