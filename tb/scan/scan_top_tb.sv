// Scan shift bench of the top netlist

`timescale 1ns/1ps

module scan_top_tb;

  localparam int CHAINS = 87;
  localparam int PHASES = 4;
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN = 256;
  localparam int WINDOW = 64;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_EDGES = 4;
  localparam realtime SHIFT_PERIOD = 4.0;
  localparam realtime PHASE_STEP = 1.0;
  localparam realtime DRIVE_DELAY = 0.25;
  localparam realtime TOLERANCE = 0.001;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              ring_rst_n = 1'b0;
  logic              scan_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] phase_in [PHASES];
  wire  [CHAINS-1:0] scan_in = phase_in[0] | phase_in[1] | phase_in[2] | phase_in[3];
  wire  [CHAINS-1:0] scan_out;
  wire  [PHASES-1:0] scan_clk_out;

  int lengths [CHAINS];
  int inversions [CHAINS];
  int phases [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int cycles = 0;
  bit shifting = 1'b0;
  bit finished = 1'b0;
  int phases_done = 0;

  realtime edges [PHASES][MAX_CYCLES];
  realtime first_change [CHAINS];
  bit      pending [CHAINS];
  int      changes [CHAINS][PHASES];
  int      strays [CHAINS];
  logic [CHAINS-1:0] last_out;

  // Shift mode: clk at 1 GHz, the top divides it
  always #0.5 clk = ~clk;

  wmb_top u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (1'b0),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_clk_out   (scan_clk_out),
    .noc_req_valid  (1'b0),
    .noc_req_ready  (),
    .noc_req_write  (1'b0),
    .noc_req_addr   ('0),
    .noc_req_tag    ('0),
    .noc_req_mask   ('0),
    .noc_req_data   ('0),
    .noc_rsp_valid  (),
    .noc_rsp_ready  (1'b0),
    .noc_rsp_tag    (),
    .noc_rsp_data   (),
    .noc_rsp_status (),
    .da0_req_valid  (),
    .da0_req_write  (),
    .da0_req_addr   (),
    .da0_req_data   (),
    .da0_req_credit (1'b0),
    .da0_rsp_valid  (1'b0),
    .da0_rsp_data   ('0),
    .da0_rsp_credit (),
    .da1_req_valid  (),
    .da1_req_write  (),
    .da1_req_addr   (),
    .da1_req_data   (),
    .da1_req_credit (1'b0),
    .da1_rsp_valid  (1'b0),
    .da1_rsp_data   ('0),
    .da1_rsp_credit (),
    .da2_req_valid  (),
    .da2_req_write  (),
    .da2_req_addr   (),
    .da2_req_data   (),
    .da2_req_credit (1'b0),
    .da2_rsp_valid  (1'b0),
    .da2_rsp_data   ('0),
    .da2_rsp_credit (),
    .da3_req_valid  (),
    .da3_req_write  (),
    .da3_req_addr   (),
    .da3_req_data   (),
    .da3_req_credit (1'b0),
    .da3_rsp_valid  (1'b0),
    .da3_rsp_data   ('0),
    .da3_rsp_credit (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  // Find the delay at which the output repeats the input, plain or inverted, else 0
  function automatic int measure(int chain, output bit inverted);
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

  // Record when each output changes, to find the edge that moved it
  always @(scan_out) begin
    if (shifting) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] != last_out[chain] && !pending[chain]) begin
          pending[chain] = 1'b1;
          first_change[chain] = $realtime;
        end
      end
    end
    last_out = scan_out;
  end

  // Shift the chains of each clock at the rising edges of its forwarded copy. A change of any output since
  // the last sample counts for this clock if it came within the drive delay after this edge, and as a
  // stray change otherwise.
  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
    initial begin
      phase_in[phase] = '0;
      wait (shifting);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(posedge scan_clk_out[phase]);
        edges[phase][cycle] = $realtime;
        #(DRIVE_DELAY);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (pending[chain]) begin
            if (first_change[chain] < edges[phase][cycle] + DRIVE_DELAY && first_change[chain] >= edges[phase][cycle]) begin
              changes[chain][phase]++;
            end else begin
              strays[chain]++;
            end
            pending[chain] = 1'b0;
          end
          if (phases[chain] == phase) begin
            seen[chain][cycle] = scan_out[chain];
            sent[chain][cycle] = 1'($urandom);
            phase_in[phase][chain] <= sent[chain][cycle];
          end
        end
        if (phase == 0 && cycle % 256 == 0) begin
          $display("scan: cycle %0d of %0d", cycle, cycles);
        end
      end
      phases_done++;
    end
  end

  // Stop a bench whose clocks never come
  initial begin
    wait (cycles > 0);
    #((RESET_CYCLES + 4 * (SETTLE_EDGES + cycles + 64)) * 1.0);
    if (!finished) begin
      $display("FAIL scan: the shift did not end, scan_clk_out is %b", scan_clk_out);
      $fatal(1, "scan: time-out");
    end
  end

  initial begin
    string list_path;
    int file;
    int seed;
    int failures;
    realtime mode_time;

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
      if ($fscanf(file, "%d %d %d %d", number, lengths[index], inversions[index], phases[index]) != 4 || number != index
          || phases[index] < 0 || phases[index] >= PHASES) begin
        $fatal(1, "scan: %s does not list chain %0d with its clock", list_path, index);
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
    failures = 0;

    // Reset in functional mode, where every forwarded shift clock must stay low
    $display("scan: reset for %0d cycles of clk in functional mode", RESET_CYCLES);
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (scan_clk_out !== '0 && failures == 0) begin
        $display("FAIL scan: scan_clk_out is %b in functional mode", scan_clk_out);
        failures++;
      end
    end
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);

    // Enter shift mode and let the divider start. Inputs change by nonblocking assignment, after the
    // waits below are armed.
    scan_mode <= 1'b1;
    scan_en <= 1'b1;
    mode_time = $realtime;
    @(posedge scan_clk_out[0]);
    $display("scan: scan_clk_out[0] first rose %0.3f ns after scan_mode", $realtime - mode_time);
    repeat (SETTLE_EDGES) @(posedge scan_clk_out[0]);
    #(DRIVE_DELAY);

    // Shift random data through every chain at once
    $display("scan: shifting %0d random bits through %0d chains on %0d shift clocks, seed %0d", cycles, CHAINS, PHASES,
             seed);
    last_out = scan_out;
    shifting = 1'b1;
    wait (phases_done == PHASES);
    shifting = 1'b0;

    // Check the forwarded clocks: 4 ns apart, clock i at i ns after clock 0
    for (int phase = 0; phase < PHASES; phase++) begin
      realtime offset;
      int wrong;
      wrong = 0;
      for (int cycle = 1; cycle < cycles; cycle++) begin
        realtime period;
        period = edges[phase][cycle] - edges[phase][cycle - 1];
        if (period > SHIFT_PERIOD + TOLERANCE || period < SHIFT_PERIOD - TOLERANCE) begin
          wrong++;
        end
      end
      offset = edges[phase][0] - edges[0][0];
      while (offset < -TOLERANCE) begin
        offset += SHIFT_PERIOD;
      end
      while (offset >= SHIFT_PERIOD - TOLERANCE) begin
        offset -= SHIFT_PERIOD;
      end
      if (wrong > 0 || offset > phase * PHASE_STEP + TOLERANCE || offset < phase * PHASE_STEP - TOLERANCE) begin
        $display("FAIL scan: scan_clk_out[%0d] rises %0.3f ns after scan_clk_out[0], %0d periods other than %0.1f ns",
                 phase, offset, wrong, SHIFT_PERIOD);
        failures++;
      end else begin
        $display("scan: scan_clk_out[%0d] rises %0.3f ns after scan_clk_out[0], every %0.1f ns", phase, offset,
                 SHIFT_PERIOD);
      end
    end

    // Compare each chain's delay, polarity and clock with its description
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      bit expected_inverted;
      int measured;
      int seen_phase;
      int phases_seen;
      string polarity;
      string expected_polarity;
      measured = measure(chain, inverted);
      expected_inverted = inversions[chain] % 2 == 1;
      polarity = inverted ? "inverted" : "true";
      expected_polarity = expected_inverted ? "inverted" : "true";
      seen_phase = -1;
      phases_seen = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        if (changes[chain][phase] > 0) begin
          seen_phase = phase;
          phases_seen++;
        end
      end
      if (measured == 0) begin
        failures++;
        $display("FAIL scan chain %0d: the output repeats no input bit, described %0d flops on scan_clk_out[%0d]", chain,
                 lengths[chain], phases[chain]);
      end else if (measured != lengths[chain] || inverted != expected_inverted) begin
        failures++;
        $display("FAIL scan chain %0d: %0d flops, %s, described %0d flops, %s", chain, measured, polarity,
                 lengths[chain], expected_polarity);
      end else if (strays[chain] > 0) begin
        failures++;
        $display("FAIL scan chain %0d: the output changed %0d times away from a rising edge of scan_clk_out", chain,
                 strays[chain]);
      end else if (phases_seen != 1) begin
        failures++;
        $display("FAIL scan chain %0d: the output moves on %0d shift clocks, described on scan_clk_out[%0d]", chain,
                 phases_seen, phases[chain]);
      end else if (seen_phase != phases[chain]) begin
        failures++;
        $display("FAIL scan chain %0d: the output moves %0.1f ns after the rising edge of scan_clk_out[%0d], its described clock, as behind a lockup latch or on another shift clock, and neither is described",
                 chain, ((seen_phase - phases[chain] + PHASES) % PHASES) * PHASE_STEP, phases[chain]);
      end else begin
        $display("PASS scan chain %0d: %0d flops, %s, on scan_clk_out[%0d], no lockup latch, as described", chain, measured,
                 polarity, seen_phase);
      end
      $display("FIGURE scan_chain_%0d_flops %0d", chain, measured);
    end

    finished = 1'b1;
    if (failures > 0) begin
      $display("SCAN FAIL: %0d failures in %0d chains", failures, CHAINS);
      $fatal(1, "scan: %0d failures", failures);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
