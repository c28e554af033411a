// Stops a gated clock leg in test_mode after its gate. A clock gate takes a
// new enable only while its clock is low, so a PHY clock held high from
// power-up would leave the gate's latch, and the leg, in an unknown state.
module ssa_clock_leg_off (
  input  logic clk,
  input  logic test_mode,
  output logic clk_out
);

  // clk_out = clk & ~test_mode
  sg13g2_nor2b_1 u_cell (
    .A   (test_mode),
    .B_N (clk),
    .Y   (clk_out)
  );

endmodule
