// Four-state reset testbench

module wmb_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS  = 0.8333;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int  RESET_CYCLES   = 24;
  localparam int  CHECK_CYCLES   = 400;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [86:0]  scan_in;
  wire  [86:0]  scan_out;
  wire  [3:0]   scan_clk_out;
  logic         noc_req_valid;
  wire          noc_req_ready;
  logic         noc_req_write;
  logic [33:0]  noc_req_addr;
  logic [11:0]  noc_req_tag;
  logic [31:0]  noc_req_mask;
  logic [255:0] noc_req_data;
  wire          noc_rsp_valid;
  logic         noc_rsp_ready;
  wire  [11:0]  noc_rsp_tag;
  wire  [255:0] noc_rsp_data;
  wire  [7:0]   noc_rsp_status;
  wire  [3:0]   da_req_valid;
  wire  [3:0]   da_req_write;
  wire  [28:0]  da_req_addr [4];
  wire  [287:0] da_req_data [4];
  logic [3:0]   da_req_credit;
  logic [3:0]   da_rsp_valid;
  logic [287:0] da_rsp_data;
  wire  [3:0]   da_rsp_credit;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  wmb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_clk_out   (scan_clk_out),
    .noc_req_valid  (noc_req_valid),
    .noc_req_ready  (noc_req_ready),
    .noc_req_write  (noc_req_write),
    .noc_req_addr   (noc_req_addr),
    .noc_req_tag    (noc_req_tag),
    .noc_req_mask   (noc_req_mask),
    .noc_req_data   (noc_req_data),
    .noc_rsp_valid  (noc_rsp_valid),
    .noc_rsp_ready  (noc_rsp_ready),
    .noc_rsp_tag    (noc_rsp_tag),
    .noc_rsp_data   (noc_rsp_data),
    .noc_rsp_status (noc_rsp_status),
    .da0_req_valid  (da_req_valid[0]),
    .da0_req_write  (da_req_write[0]),
    .da0_req_addr   (da_req_addr[0]),
    .da0_req_data   (da_req_data[0]),
    .da0_req_credit (da_req_credit[0]),
    .da0_rsp_valid  (da_rsp_valid[0]),
    .da0_rsp_data   (da_rsp_data),
    .da0_rsp_credit (da_rsp_credit[0]),
    .da1_req_valid  (da_req_valid[1]),
    .da1_req_write  (da_req_write[1]),
    .da1_req_addr   (da_req_addr[1]),
    .da1_req_data   (da_req_data[1]),
    .da1_req_credit (da_req_credit[1]),
    .da1_rsp_valid  (da_rsp_valid[1]),
    .da1_rsp_data   (da_rsp_data),
    .da1_rsp_credit (da_rsp_credit[1]),
    .da2_req_valid  (da_req_valid[2]),
    .da2_req_write  (da_req_write[2]),
    .da2_req_addr   (da_req_addr[2]),
    .da2_req_data   (da_req_data[2]),
    .da2_req_credit (da_req_credit[2]),
    .da2_rsp_valid  (da_rsp_valid[2]),
    .da2_rsp_data   (da_rsp_data),
    .da2_rsp_credit (da_rsp_credit[2]),
    .da3_req_valid  (da_req_valid[3]),
    .da3_req_write  (da_req_write[3]),
    .da3_req_addr   (da_req_addr[3]),
    .da3_req_data   (da_req_data[3]),
    .da3_req_credit (da_req_credit[3]),
    .da3_rsp_valid  (da_rsp_valid[3]),
    .da3_rsp_data   (da_rsp_data),
    .da3_rsp_credit (da_rsp_credit[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Control outputs on the core clock, named from the most significant bit down
  localparam int CORE_CONTROL_BITS = 14;

  wire [CORE_CONTROL_BITS-1:0] core_controls = {noc_req_ready, noc_rsp_valid, da_req_valid, da_rsp_credit, scan_clk_out};

  string core_names [CORE_CONTROL_BITS] = '{
    "noc_req_ready", "noc_rsp_valid",
    "da3_req_valid", "da2_req_valid", "da1_req_valid", "da0_req_valid",
    "da3_rsp_credit", "da2_rsp_credit", "da1_rsp_credit", "da0_rsp_credit",
    "scan_clk_out[3]", "scan_clk_out[2]", "scan_clk_out[1]", "scan_clk_out[0]"
  };

  bit     skip_core_reset;
  bit     skip_ring_reset;
  bit     core_checking;
  bit     ring_checking;
  int     unknown_samples;
  int     unknown_first [CORE_CONTROL_BITS + 1];
  longint core_samples;
  longint ring_samples;
  longint core_edges;

  // Sample the core-clock controls at every rising edge once checking starts
  always @(posedge clk) begin
    core_edges++;
    if (core_checking) begin
      core_samples++;
      for (int i = 0; i < CORE_CONTROL_BITS; i++) begin
        if ($isunknown(core_controls[CORE_CONTROL_BITS - 1 - i])) begin
          unknown_samples++;
          if (unknown_first[i] == 0) begin
            unknown_first[i] = int'(core_edges);
            $display("ERROR: %s is %b at core edge %0d after reset", core_names[i], core_controls[CORE_CONTROL_BITS - 1 - i],
                     core_edges);
          end
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        unknown_samples++;
        if (unknown_first[CORE_CONTROL_BITS] == 0) begin
          unknown_first[CORE_CONTROL_BITS] = 1;
          $display("ERROR: ring_out_valid is %b after the ring reset", ring_out_valid);
        end
      end
    end
  end

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(3.7);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin : run
    int unknown_bits;

    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_ring_reset = $test$plusargs("skip_ring_reset");
    core_checking = 1'b0;
    ring_checking = 1'b0;
    unknown_samples = 0;
    core_samples = 0;
    ring_samples = 0;
    core_edges = 0;
    foreach (unknown_first[i]) unknown_first[i] = 0;

    // Control inputs idle, data inputs unknown, every register of the design unknown
    rst_n = skip_core_reset;
    ring_rst_n = skip_ring_reset;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    noc_req_valid = 1'b0;
    noc_req_write = 1'bx;
    noc_req_addr = 'x;
    noc_req_tag = 'x;
    noc_req_mask = 'x;
    noc_req_data = 'x;
    noc_rsp_ready = 1'b1;
    da_req_credit = '0;
    da_rsp_valid = '0;
    da_rsp_data = 'x;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    $display("reset simulation: both resets asserted from time 0%s%s",
             skip_core_reset ? ", core reset skipped" : "", skip_ring_reset ? ", ring reset skipped" : "");

    // Hold both resets over several edges of each clock, then release them mid-cycle
    repeat (RESET_CYCLES) @(posedge clk);
    wait (ring_clk === 1'b1);
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge clk);
    #(CLK_PERIOD_NS * 0.45);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.4);
    ring_rst_n = 1'b1;
    $display("resets released at %0.1f ns, core edge %0d", $realtime, core_edges);

    // The synchronizers release two edges later; judge from the third edge on
    repeat (3) @(posedge clk);
    core_checking = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    repeat (4) @(posedge ring_clk);

    unknown_bits = 0;
    foreach (unknown_first[i]) begin
      if (unknown_first[i] != 0) unknown_bits++;
    end
    $display("checked %0d control outputs over %0d core and %0d ring edges after reset", CORE_CONTROL_BITS + 1,
             core_samples, ring_samples);
    $display("FIGURE reset_unknown_controls %0d", unknown_bits);
    if (unknown_bits == 0 && core_samples >= CHECK_CYCLES && ring_samples > 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL");
      $error("%0d control outputs unknown after reset", unknown_bits);
    end
    $finish;
  end

endmodule
