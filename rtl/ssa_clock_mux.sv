module ssa_clock_mux (
  input  logic pclk_g2,
  input  logic pclk_g1,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic lclk_reset_n,
  input  logic rate_select,
  output logic lclk_port,
  output logic lclk_core,
  output logic leg_live_g2,
  output logic leg_live_g1
);

  logic sync_clk_g2;
  logic sync_clk_g1;
  // the leg enables take these as data, which is intended
  /* verilator lint_off SYNCASYNCNET */
  logic reset_g2_n;
  logic reset_g1_n;
  /* verilator lint_on SYNCASYNCNET */
  logic select_in_g2;
  logic select_in_g1;
  logic enable_g1_in_g2;
  logic enable_g2_in_g1;
  logic enable_g2_q;
  logic enable_g1_q;
  logic gate_enable_g2;
  logic gate_enable_g1;
  logic port_leg_g2;
  logic port_leg_g1;
  logic port_leg_off_g2;
  logic port_leg_off_g1;
  logic port_leg_scan;
  logic core_leg_g2;
  logic core_leg_g1;
  logic core_leg_off_g2;
  logic core_leg_off_g1;
  logic core_leg_scan;

  // synchronizer clocks
  ssa_clock_mux2 u_sync_clock_g2 (
    .clk_0   (pclk_g2),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (sync_clk_g2)
  );

  ssa_clock_mux2 u_sync_clock_g1 (
    .clk_0   (pclk_g1),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (sync_clk_g1)
  );

  // resets in each phy domain
  // these run on the free phy clocks, so the mux restarts without lclk
  ssa_reset_sync u_reset_sync_g2 (
    .clk       (sync_clk_g2),
    .rst_in_n  (lclk_reset_n),
    .test_mode (test_mode),
    .rst_out_n (reset_g2_n)
  );

  ssa_reset_sync u_reset_sync_g1 (
    .clk       (sync_clk_g1),
    .rst_in_n  (lclk_reset_n),
    .test_mode (test_mode),
    .rst_out_n (reset_g1_n)
  );

  // gen2 leg handshake
  ssa_sync u_sync_select_g2 (
    .clk   (sync_clk_g2),
    .rst_n (reset_g2_n),
    .d     (rate_select),
    .q     (select_in_g2)
  );

  ssa_sync u_sync_enable_g1_in_g2 (
    .clk   (sync_clk_g2),
    .rst_n (reset_g2_n),
    .d     (enable_g1_q),
    .q     (enable_g1_in_g2)
  );

  // the enables are cleared synchronously so that a reset assertion never cuts a clock pulse
  always_ff @(posedge sync_clk_g2) begin
    enable_g2_q <= reset_g2_n & select_in_g2 & ~enable_g1_in_g2;
  end

  // gen1 leg handshake
  ssa_sync u_sync_select_g1 (
    .clk   (sync_clk_g1),
    .rst_n (reset_g1_n),
    .d     (rate_select),
    .q     (select_in_g1)
  );

  ssa_sync u_sync_enable_g2_in_g1 (
    .clk   (sync_clk_g1),
    .rst_n (reset_g1_n),
    .d     (enable_g2_q),
    .q     (enable_g2_in_g1)
  );

  always_ff @(posedge sync_clk_g1) begin
    enable_g1_q <= reset_g1_n & ~select_in_g1 & ~enable_g2_in_g1;
  end

  // functional legs are off in test_mode
  assign gate_enable_g2 = enable_g2_q & ~test_mode;
  assign gate_enable_g1 = enable_g1_q & ~test_mode;

  // port root
  ssa_clock_gate u_port_gate_g2 (
    .clk         (pclk_g2),
    .enable      (gate_enable_g2),
    .test_enable (1'b0),
    .gated_clk   (port_leg_g2)
  );

  ssa_clock_gate u_port_gate_g1 (
    .clk         (pclk_g1),
    .enable      (gate_enable_g1),
    .test_enable (1'b0),
    .gated_clk   (port_leg_g1)
  );

  ssa_clock_gate u_port_gate_scan (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gated_clk   (port_leg_scan)
  );

  // test_mode stops the functional legs after their gates too, so that lclk
  // shifts whatever level the PHY clocks hold
  ssa_clock_leg_off u_port_off_g2 (
    .clk       (port_leg_g2),
    .test_mode (test_mode),
    .clk_out   (port_leg_off_g2)
  );

  ssa_clock_leg_off u_port_off_g1 (
    .clk       (port_leg_g1),
    .test_mode (test_mode),
    .clk_out   (port_leg_off_g1)
  );

  ssa_clock_or u_port_root (
    .clk_a   (port_leg_off_g2),
    .clk_b   (port_leg_off_g1),
    .clk_c   (port_leg_scan),
    .clk_out (lclk_port)
  );

  // core root
  ssa_clock_gate u_core_gate_g2 (
    .clk         (pclk_g2),
    .enable      (gate_enable_g2),
    .test_enable (1'b0),
    .gated_clk   (core_leg_g2)
  );

  ssa_clock_gate u_core_gate_g1 (
    .clk         (pclk_g1),
    .enable      (gate_enable_g1),
    .test_enable (1'b0),
    .gated_clk   (core_leg_g1)
  );

  ssa_clock_gate u_core_gate_scan (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gated_clk   (core_leg_scan)
  );

  // test_mode stops the functional legs after their gates too, so that lclk
  // shifts whatever level the PHY clocks hold
  ssa_clock_leg_off u_core_off_g2 (
    .clk       (core_leg_g2),
    .test_mode (test_mode),
    .clk_out   (core_leg_off_g2)
  );

  ssa_clock_leg_off u_core_off_g1 (
    .clk       (core_leg_g1),
    .test_mode (test_mode),
    .clk_out   (core_leg_off_g1)
  );

  ssa_clock_or u_core_root (
    .clk_a   (core_leg_off_g2),
    .clk_b   (core_leg_off_g1),
    .clk_c   (core_leg_scan),
    .clk_out (lclk_core)
  );

  assign leg_live_g2 = enable_g2_q;
  assign leg_live_g1 = enable_g1_q;

endmodule
