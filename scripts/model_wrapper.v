// Test chip around the top's timing model

module wmb_top_model_wrapper (
  clk,
  ring_clk,
  scan_mode,
  scan_en,
  scan_in,
  scan_out,
  scan_clk_out
);

  input         clk;
  input         ring_clk;
  input         scan_mode;
  input         scan_en;
  input  [86:0] scan_in;
  output [86:0] scan_out;
  output [3:0]  scan_clk_out;

  wmb_top u_top (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_clk_out (scan_clk_out)
  );

endmodule
