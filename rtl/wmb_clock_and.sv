// Clock AND gate for a static enable

module wmb_clock_and (
  input  logic clk_in,
  input  logic enable,
  output logic clk_out
);

  // The enable is static in each mode, so a plain AND passes whole pulses
  AND2x2_ASAP7_75t_R u_and (
    .A (clk_in),
    .B (enable),
    .Y (clk_out)
  );

endmodule
