// Scan shift bench of the partition netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN = 256;
  localparam int WINDOW = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  int inversions [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];

  // Shift mode: both clock pins carry the partition's 250 MHz phase
  always #2 clk = ~clk;

  wmb_bank u_dut (
    .clk           (clk),
    .ring_clk      (clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (1'b0),
    .req_write     (1'b0),
    .req_addr      ('0),
    .req_tag       ('0),
    .req_mask      ('0),
    .req_data      ('0),
    .req_credit    (),
    .rsp_valid     (),
    .rsp_tag       (),
    .rsp_data      (),
    .rsp_status    (),
    .rsp_credit    (1'b0),
    .da_req_valid  (),
    .da_req_write  (),
    .da_req_addr   (),
    .da_req_data   (),
    .da_req_credit (1'b0),
    .da_rsp_valid  (1'b0),
    .da_rsp_data   ('0),
    .da_rsp_credit (),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_node_id  ('0),
    .ring_out_valid(),
    .ring_out_data ()
  );

  // Find the delay at which the output repeats the input, plain or inverted, else 0
  function automatic int measure(int chain, int cycles, output bit inverted);
    bit plain_match;
    bit inverted_match;
    for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
      plain_match = 1'b1;
      inverted_match = 1'b1;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        plain_match &= seen[chain][cycle] == sent[chain][cycle - delay];
        inverted_match &= seen[chain][cycle] != sent[chain][cycle - delay];
        if (!plain_match && !inverted_match) begin
          break;
        end
      end
      if (plain_match || inverted_match) begin
        inverted = inverted_match;
        return delay;
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  initial begin
    string list_path;
    int file;
    int seed;
    int cycles;
    int failures;

    // Read the chain list
    if (!$value$plusargs("chains=%s", list_path)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(list_path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot read %s", list_path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      int number;
      if ($fscanf(file, "%d %d %d", number, lengths[index], inversions[index]) != 3 || number != index) begin
        $fatal(1, "scan: %s does not list chain %0d", list_path, index);
      end
    end
    $fclose(file);
    cycles = MARGIN;
    for (int index = 0; index < CHAINS; index++) begin
      cycles = (lengths[index] + MARGIN > cycles) ? lengths[index] + MARGIN : cycles;
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end
    void'($urandom(seed));
    $display("scan: shifting %0d random bits through %0d chains, seed %0d", cycles, CHAINS, seed);

    // Shift: sample each output, then drive the next input bit, between rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 256 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Compare each chain's delay and polarity with its description
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      bit expected_inverted;
      int measured;
      string polarity;
      string expected_polarity;
      measured = measure(chain, cycles, inverted);
      expected_inverted = inversions[chain] % 2 == 1;
      polarity = inverted ? "inverted" : "true";
      expected_polarity = expected_inverted ? "inverted" : "true";
      if (measured == lengths[chain] && inverted == expected_inverted) begin
        $display("PASS scan chain %0d: %0d flops, %s, described %0d", chain, measured, polarity, lengths[chain]);
      end else begin
        failures++;
        if (measured == 0) begin
          $display("FAIL scan chain %0d: the output repeats no input bit, described %0d flops", chain, lengths[chain]);
        end else begin
          $display("FAIL scan chain %0d: %0d flops, %s, described %0d flops, %s", chain, measured, polarity,
                   lengths[chain], expected_polarity);
        end
      end
      $display("FIGURE scan_chain_%0d_flops %0d", chain, measured);
    end

    if (failures > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan: %0d chains failed", failures);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
