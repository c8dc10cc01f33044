// Functional and shift clock select

module wmb_clock_mux (
  input  logic func_clk,
  input  logic shift_clk,
  input  logic select_shift,
  output logic clk_out
);

  logic select_func;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select_shift),
    .Y (select_func)
  );

  // The select is static in each mode, so an AND-OR cell is glitch free here
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (select_func),
    .B1 (shift_clk),
    .B2 (select_shift),
    .Y  (clk_out)
  );

endmodule
