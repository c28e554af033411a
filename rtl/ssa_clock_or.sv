module ssa_clock_or (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_c,
  output logic clk_out
);

  sg13g2_or3_1 u_cell (
    .A (clk_a),
    .B (clk_b),
    .C (clk_c),
    .X (clk_out)
  );

endmodule
