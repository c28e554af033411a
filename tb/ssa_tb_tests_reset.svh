// Directed tests: reset area. Included inside module ssa_tb.

  // a hang fails well before the watchdog
  task automatic reset_limit(string name, int limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("%s: not finished within %0d us", name, limit_us));
        finish_run();
      end
    join_none
  endtask

  // pins in lclk reset
  realtime tx_idle_delay = 100.0;
  bit tx_idle_watch = 0;
  bit tx_idle_reported [PORTS];
  string tx_idle_case = "";

  function automatic void tx_idle_check(int n);
    if (!tx_idle_watch || tx_idle_reported[n])
      return;
    if (phy_tx_control[n] !== 3'b001 || phy_tx_data[n] !== 16'h0 || phy_tx_k[n] !== 2'b00) begin
      tx_idle_reported[n] = 1;
      fail($sformatf("lane %0d: tx %04h k %02b control %03b %s, expected 0, 00, 001", n, phy_tx_data[n],
                     phy_tx_k[n], phy_tx_control[n], tx_idle_case));
    end
  endfunction

  for (genvar n = 0; n < PORTS; n++) begin : g_tx_idle
    always @(phy_tx_data[n] or phy_tx_k[n] or phy_tx_control[n])
      tx_idle_check(n);
  end

  function automatic void tx_idle_begin(string name);
    tx_idle_case = name;
    tx_idle_watch = 1;
    for (int n = 0; n < PORTS; n++) begin
      checks++;
      tx_idle_reported[n] = 0;
      tx_idle_check(n);
    end
  endfunction

  // power-up with both phy clocks running under the lclk reset
  realtime power_release_ns = 402.0;

  function automatic bit reset_test_powers_on(string name);
    return name == "reset_power_pins";
  endfunction

  // A four-state start clocks the port registers on the first X edge of lclk, which hides a
  // stopped lclk. So the mux's leg enables start at 0 and the port registers at a word that is
  // not idle, as a real power-up may leave them, before the reset pin falls from unknown.
  event power_up_state;

  for (genvar n = 0; n < PORTS; n++) begin : g_power_up_state
    always @(power_up_state) begin
      force dut.g_port[n].u_phy_port.tx_control_pin = 3'b110;
      force dut.g_port[n].u_phy_port.tx_data_pin = 16'hA5C3 ^ 16'(n);
      force dut.g_port[n].u_phy_port.tx_k_pin = 2'b11;
      release dut.g_port[n].u_phy_port.tx_control_pin;
      release dut.g_port[n].u_phy_port.tx_data_pin;
      release dut.g_port[n].u_phy_port.tx_k_pin;
    end
  end

  always @(power_up_state) begin
    force dut.u_clock_mux.enable_g2_q = 1'b0;
    force dut.u_clock_mux.enable_g1_q = 1'b0;
    release dut.u_clock_mux.enable_g2_q;
    release dut.u_clock_mux.enable_g1_q;
  end

  task automatic power_on_held();
    logic [31:0] capability;
    lclk_reset_n = 1'bx;
    emu_reset_n = 0;
    hresetn = 0;
    create_ports();
    -> power_up_state;
    #0.25;
    for (int n = 0; n < PORTS; n++)
      check(phy_tx_control[n] === 3'b110 && phy_tx_k[n] === 2'b11,
            $sformatf("lane %0d: power-up state not set on the port registers", n));
    #0.25;
    lclk_reset_n = 0;
    #(tx_idle_delay - 0.5);
    tx_idle_begin("in the lclk reset at power-up");
    repeat (10) @(posedge emu_clk);
    @(negedge hclk);
    hresetn = 1;
    #(power_release_ns - $realtime);
    tx_idle_watch = 0;
    lclk_reset_n = 1;
    #5.1 emu_reset_n = 1;
    repeat (10) @(posedge emu_clk);
    change_watch = 1;
    reg_read(REG_CAPABILITY, capability);
    tag_count = int'(capability[5:0]);
    check(tag_count >= 8 && tag_count <= 32, $sformatf("CAPABILITY reports %0d tags", tag_count));
  endtask

  task automatic test_reset_power_pins();
    power_on_held();
    poll(REG_RESET_STATUS, 32'h3, 32'h0, 50, "both sides out of reset after power-up");
    poll(REG_RATE_STATUS, 32'h3, 32'h2, 50, "Gen1 live after power-up");
    for (int p = 0; p < PORTS; p++)
      check(phy_tx_control[p] === 3'b001, $sformatf("lane %0d: control %03b after power-up, expected 001", p,
                                                    phy_tx_control[p]));
    start_links(1);
    for (int p = 0; p < PORTS; p++)
      read_fpdma(p, p + 1, 2);
    finish_checks();
  endtask

  // oob alone, so that the rate is switched before speed negotiation
  task automatic reset_oob();
    for (int p = 0; p < PORTS; p++)
      reg_write(port_register(p, REG_CONTROL), 32'h6);
    for (int p = 0; p < PORTS; p++)
      poll(port_register(p, REG_STATUS), 32'h2, 32'h2, 50, $sformatf("port %0d cominit", p));
    for (int p = 0; p < PORTS; p++)
      reg_write(port_register(p, REG_CONTROL), 32'hA);
    for (int p = 0; p < PORTS; p++)
      poll(port_register(p, REG_STATUS), 32'h4, 32'h4, 50, $sformatf("port %0d comwake", p));
    for (int p = 0; p < PORTS; p++)
      reg_write(port_register(p, REG_CONTROL), 32'h0);
    for (int p = 0; p < PORTS; p++)
      poll(port_register(p, REG_STATUS), 32'h1, 32'h1, 50, $sformatf("port %0d rx_locked", p));
  endtask

  // lclk reset in the gap of a switch to Gen2, where neither leg runs, and on either side of it
  task automatic test_reset_switch_pins();
    realtime delay;
    for (int step = 0; step <= 10; step++) begin
      delay = 10.0 + 2.0 * step;
      reset_oob();
      reg_write(REG_RATE, 32'h1);
      #(delay);
      lclk_reset_enter();
      #(tx_idle_delay);
      tx_idle_begin($sformatf("in the lclk reset %.0f ns after the RATE write", delay));
      #300.0;
      tx_idle_watch = 0;
      lclk_reset_leave();
      poll(REG_RESET_STATUS, 32'h1, 32'h0, 50, "lclk side out of reset");
      lclk_reset_watch = 0;
      poll(REG_RATE_STATUS, 32'h3, 32'h2, 50, "Gen1 live after the lclk reset");
      reg_expect(REG_RATE, 32'h1, 32'h0, "RATE after the lclk reset");
      for (int p = 0; p < PORTS; p++)
        check(phy_tx_control[p] === 3'b001, $sformatf("lane %0d: control %03b after the lclk reset, expected 001", p,
                                                      phy_tx_control[p]));
    end
    start_links(1);
    for (int p = 0; p < PORTS; p++)
      read_fpdma(p, p + 1, 2);
    finish_checks();
  endtask

  task automatic reset_tests(input string name, output bit known);
    known = 1;
    case (name)
      "reset_power_pins": begin
        reset_limit(name, 300);
        test_reset_power_pins();
      end
      "reset_switch_pins": begin
        reset_limit(name, 300);
        test_reset_switch_pins();
      end
      default: known = 0;
    endcase
  endtask
