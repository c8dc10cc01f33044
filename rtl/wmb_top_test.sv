// Test control of the top level

module wmb_top_test (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [86:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [86:0] scan_out,
  output logic [3:0]  scan_clk_out,

  // clocks of the top's own flops
  output logic        core_clk,
  output logic        top_ring_clk,

  // clock and chain pins of the partitions
  output logic [3:0]  bank_clk,
  output logic [3:0]  bank_ring_clk,
  output logic [67:0] bank_scan_in,
  input  logic [67:0] bank_scan_out
);

  logic       divider_q0;
  logic       divider_q1;
  logic [3:0] phase;
  logic [3:0] shift_clk;

  // Divide clk by four. The counter stays cleared in functional mode, so the
  // phases start in the first clk cycle after scan_mode rises.
  always_ff @(posedge clk) begin
    if (!scan_mode) begin
      divider_q0 <= 1'b0;
      divider_q1 <= 1'b0;
    end else begin
      divider_q0 <= ~divider_q1;
      divider_q1 <= divider_q0;
    end
  end

  // Decode phases 0 to 3 ns after a clk edge
  assign phase[0] = divider_q0;
  assign phase[1] = divider_q1;
  assign phase[2] = ~divider_q0;
  assign phase[3] = ~divider_q1;

  // Buffer each phase where its clock is defined
  wmb_clock_buffer u_phase0_buffer (
    .clk_in  (phase[0]),
    .clk_out (shift_clk[0])
  );

  wmb_clock_buffer u_phase1_buffer (
    .clk_in  (phase[1]),
    .clk_out (shift_clk[1])
  );

  wmb_clock_buffer u_phase2_buffer (
    .clk_in  (phase[2]),
    .clk_out (shift_clk[2])
  );

  wmb_clock_buffer u_phase3_buffer (
    .clk_in  (phase[3]),
    .clk_out (shift_clk[3])
  );

  // Forward the shift clocks. Phases 2 and 3 are high while the divider is
  // cleared, so scan_mode holds every forwarded clock at 0 in functional mode.
  wmb_clock_and u_scan_clk0_and (
    .clk_in  (shift_clk[0]),
    .enable  (scan_mode),
    .clk_out (scan_clk_out[0])
  );

  wmb_clock_and u_scan_clk1_and (
    .clk_in  (shift_clk[1]),
    .enable  (scan_mode),
    .clk_out (scan_clk_out[1])
  );

  wmb_clock_and u_scan_clk2_and (
    .clk_in  (shift_clk[2]),
    .enable  (scan_mode),
    .clk_out (scan_clk_out[2])
  );

  wmb_clock_and u_scan_clk3_and (
    .clk_in  (shift_clk[3]),
    .enable  (scan_mode),
    .clk_out (scan_clk_out[3])
  );

  // Select clocks of the top's own flops
  wmb_clock_mux u_core_clk_mux (
    .func_clk     (clk),
    .shift_clk    (shift_clk[0]),
    .select_shift (scan_mode),
    .clk_out      (core_clk)
  );

  wmb_clock_mux u_ring_clk_mux (
    .func_clk     (ring_clk),
    .shift_clk    (shift_clk[0]),
    .select_shift (scan_mode),
    .clk_out      (top_ring_clk)
  );

  // Select clocks of partition 0
  wmb_clock_mux u_bank0_clk_mux (
    .func_clk     (clk),
    .shift_clk    (shift_clk[0]),
    .select_shift (scan_mode),
    .clk_out      (bank_clk[0])
  );

  wmb_clock_mux u_bank0_ring_clk_mux (
    .func_clk     (ring_clk),
    .shift_clk    (shift_clk[0]),
    .select_shift (scan_mode),
    .clk_out      (bank_ring_clk[0])
  );

  // Select clocks of partition 1
  wmb_clock_mux u_bank1_clk_mux (
    .func_clk     (clk),
    .shift_clk    (shift_clk[1]),
    .select_shift (scan_mode),
    .clk_out      (bank_clk[1])
  );

  wmb_clock_mux u_bank1_ring_clk_mux (
    .func_clk     (ring_clk),
    .shift_clk    (shift_clk[1]),
    .select_shift (scan_mode),
    .clk_out      (bank_ring_clk[1])
  );

  // Select clocks of partition 2
  wmb_clock_mux u_bank2_clk_mux (
    .func_clk     (clk),
    .shift_clk    (shift_clk[2]),
    .select_shift (scan_mode),
    .clk_out      (bank_clk[2])
  );

  wmb_clock_mux u_bank2_ring_clk_mux (
    .func_clk     (ring_clk),
    .shift_clk    (shift_clk[2]),
    .select_shift (scan_mode),
    .clk_out      (bank_ring_clk[2])
  );

  // Select clocks of partition 3
  wmb_clock_mux u_bank3_clk_mux (
    .func_clk     (clk),
    .shift_clk    (shift_clk[3]),
    .select_shift (scan_mode),
    .clk_out      (bank_clk[3])
  );

  wmb_clock_mux u_bank3_ring_clk_mux (
    .func_clk     (ring_clk),
    .shift_clk    (shift_clk[3]),
    .select_shift (scan_mode),
    .clk_out      (bank_ring_clk[3])
  );

  // Connect partition chains through head and tail registers
  wmb_top_scan_link u_bank0_scan_link (
    .core_clk  (bank_clk[0]),
    .ring_clk  (bank_ring_clk[0]),
    .chain_in  (scan_in[16:0]),
    .head      (bank_scan_in[16:0]),
    .tail      (bank_scan_out[16:0]),
    .chain_out (scan_out[16:0])
  );

  wmb_top_scan_link u_bank1_scan_link (
    .core_clk  (bank_clk[1]),
    .ring_clk  (bank_ring_clk[1]),
    .chain_in  (scan_in[33:17]),
    .head      (bank_scan_in[33:17]),
    .tail      (bank_scan_out[33:17]),
    .chain_out (scan_out[33:17])
  );

  wmb_top_scan_link u_bank2_scan_link (
    .core_clk  (bank_clk[2]),
    .ring_clk  (bank_ring_clk[2]),
    .chain_in  (scan_in[50:34]),
    .head      (bank_scan_in[50:34]),
    .tail      (bank_scan_out[50:34]),
    .chain_out (scan_out[50:34])
  );

  wmb_top_scan_link u_bank3_scan_link (
    .core_clk  (bank_clk[3]),
    .ring_clk  (bank_ring_clk[3]),
    .chain_in  (scan_in[67:51]),
    .head      (bank_scan_in[67:51]),
    .tail      (bank_scan_out[67:51]),
    .chain_out (scan_out[67:51])
  );

  // Leave the top's own chains to the layout flow, which stitches them
  // between scan_in[86:68] and scan_out[86:68].
  assign scan_out[86:68] = 19'd0;

endmodule
