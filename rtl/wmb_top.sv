// Merge engine top level

module wmb_top (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [61:0]  scan_in,
  output logic [61:0]  scan_out,
  output logic [3:0]   scan_clk_out,

  // NoC requests
  input  logic         noc_req_valid,
  output logic         noc_req_ready,
  input  logic         noc_req_write,
  input  logic [33:0]  noc_req_addr,
  input  logic [11:0]  noc_req_tag,
  input  logic [31:0]  noc_req_mask,
  input  logic [255:0] noc_req_data,

  // NoC responses
  output logic         noc_rsp_valid,
  input  logic         noc_rsp_ready,
  output logic [11:0]  noc_rsp_tag,
  output logic [255:0] noc_rsp_data,
  output logic [7:0]   noc_rsp_status,

  // data array of bank 0
  output logic         da0_req_valid,
  output logic         da0_req_write,
  output logic [28:0]  da0_req_addr,
  output logic [287:0] da0_req_data,
  input  logic         da0_req_credit,
  input  logic         da0_rsp_valid,
  input  logic [287:0] da0_rsp_data,
  output logic         da0_rsp_credit,

  // data array of bank 1
  output logic         da1_req_valid,
  output logic         da1_req_write,
  output logic [28:0]  da1_req_addr,
  output logic [287:0] da1_req_data,
  input  logic         da1_req_credit,
  input  logic         da1_rsp_valid,
  input  logic [287:0] da1_rsp_data,
  output logic         da1_rsp_credit,

  // data array of bank 2
  output logic         da2_req_valid,
  output logic         da2_req_write,
  output logic [28:0]  da2_req_addr,
  output logic [287:0] da2_req_data,
  input  logic         da2_req_credit,
  input  logic         da2_rsp_valid,
  input  logic [287:0] da2_rsp_data,
  output logic         da2_rsp_credit,

  // data array of bank 3
  output logic         da3_req_valid,
  output logic         da3_req_write,
  output logic [28:0]  da3_req_addr,
  output logic [287:0] da3_req_data,
  input  logic         da3_req_credit,
  input  logic         da3_rsp_valid,
  input  logic [287:0] da3_rsp_data,
  output logic         da3_rsp_credit,

  // register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

endmodule
