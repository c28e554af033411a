`timescale 1ns/1ps

module ssa_tb_reset_probes;

  import ssa_tb_pkg::*;

  // runs that the probes serve
  string test_name = "";
  bit power_probe = 0;
  bit crossing_probe = 0;
  bit power_up_zero = 0;

  // power-up state
  // A four-state start clocks the port registers on the first X edge of lclk, which hides a
  // stopped lclk. So the mux's leg enables start at 0 and the port registers at a word that is
  // not idle, as a real power-up may leave them. With +power_up_zero they start at 0 instead,
  // as in a two-state simulator.
  logic [2:0] power_up_control = 3'b110;
  logic [1:0] power_up_k = 2'b11;
  logic [15:0] power_up_data [PORTS];
  event power_up_set;

  for (genvar n = 0; n < PORTS; n++) begin : g_power_up
    always @(power_up_set) begin
      force ssa_tb.dut.g_port[n].u_phy_port.tx_control_pin = power_up_control;
      force ssa_tb.dut.g_port[n].u_phy_port.tx_data_pin = power_up_data[n];
      force ssa_tb.dut.g_port[n].u_phy_port.tx_k_pin = power_up_k;
      release ssa_tb.dut.g_port[n].u_phy_port.tx_control_pin;
      release ssa_tb.dut.g_port[n].u_phy_port.tx_data_pin;
      release ssa_tb.dut.g_port[n].u_phy_port.tx_k_pin;
    end
  end

  always @(power_up_set) begin
    force ssa_tb.dut.u_clock_mux.enable_g2_q = 1'b0;
    force ssa_tb.dut.u_clock_mux.enable_g1_q = 1'b0;
    release ssa_tb.dut.u_clock_mux.enable_g2_q;
    release ssa_tb.dut.u_clock_mux.enable_g1_q;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    power_up_zero = $test$plusargs("power_up_zero");
    power_probe = test_name == "reset_power_pins";
    crossing_probe = test_name == "reset_emu_crossing" || test_name == "reset_lclk_crossing";
    for (int n = 0; n < PORTS; n++)
      power_up_data[n] = power_up_zero ? 16'h0 : 16'hA5C3 ^ 16'(n);
    if (power_up_zero) begin
      power_up_control = 3'b000;
      power_up_k = 2'b00;
    end

    // the bench's event may come first in this time step
    if (power_probe) begin
      wait (ssa_tb.power_up_state.triggered);
      #0 -> power_up_set;
      #0.25;
      for (int n = 0; n < PORTS; n++)
        check(ssa_tb.phy_tx_control[n] === power_up_control && ssa_tb.phy_tx_k[n] === power_up_k &&
              ssa_tb.phy_tx_data[n] === power_up_data[n],
              $sformatf("lane %0d: power-up state not set on the port registers", n));
      $display("RESET PROBES power-up state set%s", power_up_zero ? " to zero" : "");
    end
  end

  // crossings inside the design
  // The lclk side has no pin of its own that shows a change between its edges, so its FIFO
  // halves and bridge outputs are watched here, beside the emulator halves.
  int emu_side_changes = 0;
  int lclk_side_changes = 0;
  realtime lclk_edge_time = -1.0;

  // every pclk_g1 rise is also a pclk_g2 rise, so this covers lclk at both rates
  always @(posedge ssa_tb.pclk_g2)
    lclk_edge_time = $realtime;

  function automatic void emu_side_change(int p, string name);
    if (!crossing_probe || !ssa_tb.crossing_watch)
      return;
    emu_side_changes++;
    if ($realtime != ssa_tb.emu_edge_time && ssa_tb.emu_reset_n === 1'b1)
      ssa_tb.crossing_fault(p, name, "emu_clk", ssa_tb.emu_edge_time);
  endfunction

  function automatic void lclk_side_change(int p, string name);
    if (!crossing_probe || !ssa_tb.crossing_watch)
      return;
    lclk_side_changes++;
    if ($realtime != lclk_edge_time && ssa_tb.lclk_reset_n === 1'b1)
      ssa_tb.crossing_fault(p, name, "lclk", lclk_edge_time);
  endfunction

  for (genvar n = 0; n < PORTS; n++) begin : g_crossing
    always @(ssa_tb.dut.g_port[n].u_d2h_bridge.u_fifo.read_valid)
      emu_side_change(n, "the d2h FIFO's read_valid");
    always @(ssa_tb.dut.g_port[n].u_h2d_bridge.u_data_fifo.write_ready)
      emu_side_change(n, "the h2d FIFO's write_ready");
    always @(ssa_tb.dut.g_port[n].u_h2d_bridge.u_status_fifo.read_valid)
      emu_side_change(n, "the status FIFO's read_valid");

    always @(ssa_tb.dut.g_port[n].u_d2h_bridge.d2h_ready or ssa_tb.dut.g_port[n].u_d2h_bridge.emu_flush)
      lclk_side_change(n, "d2h_ready or emu_flush");
    always @(ssa_tb.dut.g_port[n].u_d2h_bridge.u_fifo.write_ready)
      lclk_side_change(n, "the d2h FIFO's write_ready");
    always @(ssa_tb.dut.g_port[n].u_h2d_bridge.tx_valid or ssa_tb.dut.g_port[n].u_h2d_bridge.tx_abort)
      lclk_side_change(n, "tx_valid or tx_abort");
    always @(ssa_tb.dut.g_port[n].u_h2d_bridge.u_data_fifo.read_valid)
      lclk_side_change(n, "the h2d FIFO's read_valid");
    always @(ssa_tb.dut.g_port[n].u_h2d_bridge.u_status_fifo.write_ready)
      lclk_side_change(n, "the status FIFO's write_ready");
  end

  // end of the watch
  always @(negedge ssa_tb.crossing_watch)
    if (crossing_probe) begin
      check(lclk_side_changes > 0 && emu_side_changes > 0,
            $sformatf("probes saw %0d lclk-side and %0d emulator-side changes inside the design", lclk_side_changes,
                      emu_side_changes));
      $display("RESET PROBES %0d lclk-side and %0d emulator-side changes watched", lclk_side_changes,
               emu_side_changes);
    end

endmodule
