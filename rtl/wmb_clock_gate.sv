// Integrated clock gate wrapper

module wmb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic rst_n_sync,
  output logic gated_clk
);

  logic cell_enable;

  // Pass the clock during reset so that synchronous resets reach gated registers
  assign cell_enable = enable | ~rst_n_sync;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
