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
  input  logic [86:0]  scan_in,
  output logic [86:0]  scan_out,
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

  logic         core_clk;
  logic         top_ring_clk;
  logic         core_rst_n_sync;
  logic         port_rst_n_sync;
  logic         ring_rst_n_sync;
  logic [3:0]   bank_clk;
  logic [3:0]   bank_ring_clk;
  logic [67:0]  bank_scan_in;
  logic [67:0]  bank_scan_out;

  logic         room_if_idle;
  logic         room_if_accept;
  logic         request_valid;
  logic         request_write;
  logic [28:0]  request_sector;
  logic [11:0]  request_tag;
  logic [31:0]  request_mask;
  logic [255:0] request_data;
  logic [3:0]   request_bank;

  logic         head_valid;
  logic         head_write;
  logic [28:0]  head_sector;
  logic [11:0]  head_tag;
  logic [31:0]  head_mask;
  logic [255:0] head_data;
  logic [3:0]   head_bank;
  logic         head_taken;
  logic         dispatch_free_next;
  logic         dispatched;
  logic [6:0]   queue_level_gray;

  logic [3:0]   req_valid;
  logic         req_write;
  logic [28:0]  req_addr;
  logic [11:0]  req_tag;
  logic [31:0]  req_mask;
  logic [255:0] req_data;
  logic [3:0]   req_credit;

  logic [3:0]   rsp_valid;
  logic [11:0]  rsp_tag [4];
  logic [255:0] rsp_data [4];
  logic [7:0]   rsp_status [4];
  logic [3:0]   rsp_credit;

  logic         west_valid;
  logic [275:0] west_candidate;
  logic         west_take;
  logic         east_valid;
  logic [275:0] east_candidate;
  logic         east_take;

  logic [4:0]   ring_valid;
  logic [7:0]   ring_data [5];

  // Test control and clock selection
  wmb_top_test u_test (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_clk_out  (scan_clk_out),
    .core_clk      (core_clk),
    .top_ring_clk  (top_ring_clk),
    .bank_clk      (bank_clk),
    .bank_ring_clk (bank_ring_clk),
    .bank_scan_in  (bank_scan_in),
    .bank_scan_out (bank_scan_out)
  );

  // Synchronize the resets of the top's own flops
  wmb_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  // Gate noc_req_ready from a synchronizer of its own
  wmb_reset_sync u_port_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_n_sync (port_rst_n_sync)
  );

  wmb_reset_sync u_ring_reset_sync (
    .clk        (top_ring_clk),
    .rst_n      (ring_rst_n),
    .rst_n_sync (ring_rst_n_sync)
  );

  // Ingress
  wmb_top_ingress u_ingress (
    .clk             (core_clk),
    .rst_n_sync      (core_rst_n_sync),
    .port_rst_n_sync (port_rst_n_sync),
    .scan_en         (scan_en),
    .noc_req_valid   (noc_req_valid),
    .noc_req_ready   (noc_req_ready),
    .noc_req_write   (noc_req_write),
    .noc_req_addr    (noc_req_addr),
    .noc_req_tag     (noc_req_tag),
    .noc_req_mask    (noc_req_mask),
    .noc_req_data    (noc_req_data),
    .room_if_idle    (room_if_idle),
    .room_if_accept  (room_if_accept),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_sector  (request_sector),
    .request_tag     (request_tag),
    .request_mask    (request_mask),
    .request_data    (request_data)
  );

  // Bank of each accepted request, stored with it in the queue
  wmb_top_bank_hash u_bank_hash (
    .sector      (request_sector),
    .bank_select (request_bank)
  );

  // Request queue
  wmb_top_queue u_queue (
    .clk                (core_clk),
    .rst_n_sync         (core_rst_n_sync),
    .scan_mode          (scan_mode),
    .room_if_idle       (room_if_idle),
    .room_if_accept     (room_if_accept),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_sector     (request_sector),
    .request_tag        (request_tag),
    .request_mask       (request_mask),
    .request_data       (request_data),
    .request_bank       (request_bank),
    .head_valid         (head_valid),
    .head_write         (head_write),
    .head_sector        (head_sector),
    .head_tag           (head_tag),
    .head_mask          (head_mask),
    .head_data          (head_data),
    .head_bank          (head_bank),
    .head_taken         (head_taken),
    .dispatch_free_next (dispatch_free_next),
    .dispatched         (dispatched),
    .level_gray         (queue_level_gray)
  );

  // Dispatch on the broadcast request bus
  wmb_top_dispatch u_dispatch (
    .clk                (core_clk),
    .rst_n_sync         (core_rst_n_sync),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_write         (head_write),
    .head_sector        (head_sector),
    .head_tag           (head_tag),
    .head_mask          (head_mask),
    .head_data          (head_data),
    .head_bank          (head_bank),
    .head_taken         (head_taken),
    .dispatch_free_next (dispatch_free_next),
    .dispatched         (dispatched),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_tag            (req_tag),
    .req_mask           (req_mask),
    .req_data           (req_data),
    .req_credit         (req_credit)
  );

  // Response merge of banks 0 and 1
  wmb_top_half_merge u_west_merge (
    .clk             (core_clk),
    .rst_n_sync      (core_rst_n_sync),
    .scan_en         (scan_en),
    .even_rsp_valid  (rsp_valid[0]),
    .even_rsp_tag    (rsp_tag[0]),
    .even_rsp_data   (rsp_data[0]),
    .even_rsp_status (rsp_status[0]),
    .even_rsp_credit (rsp_credit[0]),
    .odd_rsp_valid   (rsp_valid[1]),
    .odd_rsp_tag     (rsp_tag[1]),
    .odd_rsp_data    (rsp_data[1]),
    .odd_rsp_status  (rsp_status[1]),
    .odd_rsp_credit  (rsp_credit[1]),
    .candidate_valid (west_valid),
    .candidate       (west_candidate),
    .take            (west_take)
  );

  // Response merge of banks 2 and 3
  wmb_top_half_merge u_east_merge (
    .clk             (core_clk),
    .rst_n_sync      (core_rst_n_sync),
    .scan_en         (scan_en),
    .even_rsp_valid  (rsp_valid[2]),
    .even_rsp_tag    (rsp_tag[2]),
    .even_rsp_data   (rsp_data[2]),
    .even_rsp_status (rsp_status[2]),
    .even_rsp_credit (rsp_credit[2]),
    .odd_rsp_valid   (rsp_valid[3]),
    .odd_rsp_tag     (rsp_tag[3]),
    .odd_rsp_data    (rsp_data[3]),
    .odd_rsp_status  (rsp_status[3]),
    .odd_rsp_credit  (rsp_credit[3]),
    .candidate_valid (east_valid),
    .candidate       (east_candidate),
    .take            (east_take)
  );

  // Centre arbiter and NoC response register
  wmb_top_response_arbiter u_response_arbiter (
    .clk            (core_clk),
    .rst_n_sync     (core_rst_n_sync),
    .scan_en        (scan_en),
    .west_valid     (west_valid),
    .west_candidate (west_candidate),
    .west_take      (west_take),
    .east_valid     (east_valid),
    .east_candidate (east_candidate),
    .east_take      (east_take),
    .noc_rsp_valid  (noc_rsp_valid),
    .noc_rsp_ready  (noc_rsp_ready),
    .noc_rsp_tag    (noc_rsp_tag),
    .noc_rsp_data   (noc_rsp_data),
    .noc_rsp_status (noc_rsp_status)
  );

  // Ring node 0 and the ring output register
  wmb_top_ring u_ring (
    .ring_clk            (top_ring_clk),
    .ring_rst_n_sync     (ring_rst_n_sync),
    .rst_n               (rst_n),
    .queue_level_gray    (queue_level_gray),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .bank_ring_in_valid  (ring_valid[0]),
    .bank_ring_in_data   (ring_data[0]),
    .bank_ring_out_valid (ring_valid[4]),
    .bank_ring_out_data  (ring_data[4])
  );

  // Partition 0
  wmb_bank u_bank0 (
    .clk            (bank_clk[0]),
    .rst_n          (rst_n),
    .ring_clk       (bank_ring_clk[0]),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (3'd1),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[16:0]),
    .scan_out       (bank_scan_out[16:0]),
    .req_valid      (req_valid[0]),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_mask       (req_mask),
    .req_data       (req_data),
    .req_credit     (req_credit[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_tag        (rsp_tag[0]),
    .rsp_data       (rsp_data[0]),
    .rsp_status     (rsp_status[0]),
    .rsp_credit     (rsp_credit[0]),
    .da_req_valid   (da0_req_valid),
    .da_req_write   (da0_req_write),
    .da_req_addr    (da0_req_addr),
    .da_req_data    (da0_req_data),
    .da_req_credit  (da0_req_credit),
    .da_rsp_valid   (da0_rsp_valid),
    .da_rsp_data    (da0_rsp_data),
    .da_rsp_credit  (da0_rsp_credit),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  // Partition 1
  wmb_bank u_bank1 (
    .clk            (bank_clk[1]),
    .rst_n          (rst_n),
    .ring_clk       (bank_ring_clk[1]),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (3'd2),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[33:17]),
    .scan_out       (bank_scan_out[33:17]),
    .req_valid      (req_valid[1]),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_mask       (req_mask),
    .req_data       (req_data),
    .req_credit     (req_credit[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_tag        (rsp_tag[1]),
    .rsp_data       (rsp_data[1]),
    .rsp_status     (rsp_status[1]),
    .rsp_credit     (rsp_credit[1]),
    .da_req_valid   (da1_req_valid),
    .da_req_write   (da1_req_write),
    .da_req_addr    (da1_req_addr),
    .da_req_data    (da1_req_data),
    .da_req_credit  (da1_req_credit),
    .da_rsp_valid   (da1_rsp_valid),
    .da_rsp_data    (da1_rsp_data),
    .da_rsp_credit  (da1_rsp_credit),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  // Partition 2
  wmb_bank u_bank2 (
    .clk            (bank_clk[2]),
    .rst_n          (rst_n),
    .ring_clk       (bank_ring_clk[2]),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (3'd3),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[50:34]),
    .scan_out       (bank_scan_out[50:34]),
    .req_valid      (req_valid[2]),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_mask       (req_mask),
    .req_data       (req_data),
    .req_credit     (req_credit[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_tag        (rsp_tag[2]),
    .rsp_data       (rsp_data[2]),
    .rsp_status     (rsp_status[2]),
    .rsp_credit     (rsp_credit[2]),
    .da_req_valid   (da2_req_valid),
    .da_req_write   (da2_req_write),
    .da_req_addr    (da2_req_addr),
    .da_req_data    (da2_req_data),
    .da_req_credit  (da2_req_credit),
    .da_rsp_valid   (da2_rsp_valid),
    .da_rsp_data    (da2_rsp_data),
    .da_rsp_credit  (da2_rsp_credit),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  // Partition 3
  wmb_bank u_bank3 (
    .clk            (bank_clk[3]),
    .rst_n          (rst_n),
    .ring_clk       (bank_ring_clk[3]),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (3'd4),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (bank_scan_in[67:51]),
    .scan_out       (bank_scan_out[67:51]),
    .req_valid      (req_valid[3]),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_mask       (req_mask),
    .req_data       (req_data),
    .req_credit     (req_credit[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_tag        (rsp_tag[3]),
    .rsp_data       (rsp_data[3]),
    .rsp_status     (rsp_status[3]),
    .rsp_credit     (rsp_credit[3]),
    .da_req_valid   (da3_req_valid),
    .da_req_write   (da3_req_write),
    .da_req_addr    (da3_req_addr),
    .da_req_data    (da3_req_data),
    .da_req_credit  (da3_req_credit),
    .da_rsp_valid   (da3_rsp_valid),
    .da_rsp_data    (da3_rsp_data),
    .da_rsp_credit  (da3_rsp_credit),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

endmodule
