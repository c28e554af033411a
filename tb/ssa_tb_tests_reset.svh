// Directed tests: reset area. Included inside module ssa_tb.

  // a hang fails well before the watchdog
  task automatic test_limit(string name, int limit_us);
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
  // stopped lclk. The reset probes give the design its power-up state at this event, and the
  // bench itself watches only the pins.
  event power_up_state;

  task automatic power_on_held();
    logic [31:0] capability;
    lclk_reset_n = 1'bx;
    emu_reset_n = 0;
    hresetn = 0;
    create_ports();
    -> power_up_state;
    #0.5;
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

  // crossings: each domain's registers change only at its own clock edges
  realtime emu_edge_time = -1.0;
  bit crossing_watch = 0;
  int emu_side_changes = 0;
  bit crossing_reported [string];

  always @(posedge emu_clk)
    emu_edge_time = $realtime;

  function automatic void crossing_fault(int p, string name, string clock, realtime last_edge);
    string key;
    key = $sformatf("%0d %s", p, name);
    if (crossing_reported.exists(key))
      return;
    crossing_reported[key] = 1;
    fail($sformatf("port %0d: %s changed %.3f ns after the last %s edge, with lclk_reset_n %b and emu_reset_n %b",
                   p, name, $realtime - last_edge, clock, lclk_reset_n, emu_reset_n));
  endfunction

  function automatic void emu_side_change(int p, string name);
    if (!crossing_watch)
      return;
    emu_side_changes++;
    if ($realtime != emu_edge_time && emu_reset_n === 1'b1)
      crossing_fault(p, name, "emu_clk", emu_edge_time);
  endfunction

  // emulator outputs at the pins; the FIFO halves inside are left to the reset probes
  for (genvar n = 0; n < PORTS; n++) begin : g_crossing_watch
    always @(fis_h2d_ready[n])
      emu_side_change(n, "fis_h2d_ready");
    always @(fis_h2d_status_valid[n] or fis_h2d_status[n])
      emu_side_change(n, "fis_h2d_status");
    always @(fis_d2h_valid[n] or fis_d2h_last[n] or fis_d2h_error[n] or fis_d2h_data[n])
      emu_side_change(n, "the d2h output");
  end

  // emulator reset at a point of the lclk cycle, with replay on every port and a host frame
  // that the drive holds on port 1, so that its FIFO is full
  task automatic emu_reset_round(int round, realtime offset, realtime length);
    realtime limit;
    int low_cycles;
    bit placed;
    logic [31:0] lost;
    logic [31:0] abandoned;

    ports[0].ready_percent = 100;
    ports[2].ready_percent = 50;
    ports[3].ready_percent = 70;
    read_fpdma(0, 1 + round, 8);
    write_dma(1, 4);
    read_fpdma(2, 1 + round, 8);
    read_fpdma(3, 1 + round, 2);
    wait_for_type(1, FIS_DMA_ACTIVATE, 200);
    ports[1].long_hold_at = 40;
    ports[1].long_hold_length = 200;
    host_data(1, 2048);

    limit = $realtime + 100000.0;
    low_cycles = 0;
    placed = 0;
    while (!placed && $realtime < limit) begin
      @(posedge emu_clk);
      low_cycles = ports[1].h2d_current_begun && fis_h2d_ready[1] === 1'b0 ? low_cycles + 1 : 0;
      placed = low_cycles >= 4 && ports[0].d2h_open && ports[2].d2h_open;
      for (int p = 0; p < PORTS; p++)
        if (p != 1 && ports[p].expect_status.size())
          placed = 0;
    end
    check(placed, $sformatf("emulator reset %0d: traffic not in place", round));
    ports[1].long_hold_at = -1;

    @(posedge pclk_g2);
    #(offset);
    emu_reset_n = 0;
    for (int p = 0; p < PORTS; p++) begin
      ports[p].epoch++;
      ports[p].d2h_resync = ports[p].expect_d2h.size() > 0;
      ports[p].d2h_open = 0;
      ports[p].host_tx.delete();
      ports[p].expect_status.delete();
    end
    #(length);
    emu_reset_n = 1;

    // The write finishes with its data sent again, and every port replays a new read. Port 1's read
    // waits for the write's status, because the drive can miss a host SYNC of one dword that
    // falls in its own ALIGN pair, and back-to-back host frames would then hang it.
    repeat (3) @(posedge emu_clk);
    ports[1].received_types.delete();
    host_data(1, 2048);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].ready_percent = 100;
      if (p != 1)
        read_fpdma(p, (5 + round) % tag_count, 2);
    end
    wait_for_type(1, FIS_REG_D2H, 200);
    read_fpdma(1, (5 + round) % tag_count, 2);
    wait_quiet(300);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_register(p, REG_LOST), lost);
      reg_read(port_register(p, REG_ABANDONED), abandoned);
      check(32'(ports[p].d2h_skipped) == lost[15:0] + abandoned[15:0],
            $sformatf("emulator reset %0d: port %0d skipped %0d FISes in all, LOST %0d, ABANDONED %0d", round, p,
                      ports[p].d2h_skipped, lost[15:0], abandoned[15:0]));
      check_counters(p);
    end
  endtask

  task automatic test_reset_emu_crossing();
    start_links(1);
    crossing_watch = 1;
    emu_reset_round(0, period_ns - 0.05, 1.0);
    emu_reset_round(1, 0.05, 40.0);
    emu_reset_round(2, 0.4 * period_ns, 600.0);
    emu_reset_round(3, period_ns - 0.05, 0.02);
    crossing_watch = 0;
    check(emu_side_changes > 0, "crossing watch saw no changes");
    finish_checks();
  endtask

  // lclk reset at a point of the emu_clk cycle, in mid-traffic both ways
  task automatic lclk_reset_round(int round);
    realtime limit;
    bit placed;
    bit error;
    logic [31:0] data;

    ports[0].ready_percent = 100;
    read_fpdma(0, 1, 8);
    write_dma(1, 4);
    read_dma(2, 1);
    read_fpdma(3, 2, 2);
    wait_for_type(1, FIS_DMA_ACTIVATE, 200);
    host_data(1, 2048);

    limit = $realtime + 100000.0;
    placed = 0;
    while (!placed && $realtime < limit) begin
      @(negedge emu_clk);
      #0.1;
      case (round)
        0: placed = ports[1].h2d_current != null && ports[1].h2d_current.fis_type() == FIS_DATA &&
                    fis_h2d_valid[1] === 1'b1 && fis_h2d_last[1] === 1'b1 && fis_h2d_ready[1] === 1'b1;
        1: placed = ports[0].d2h_dwords > 300 && ports[0].d2h_open && fis_d2h_valid[0] === 1'b1 &&
                    fis_d2h_ready[0] === 1'b1;
        default: placed = ports[0].d2h_dwords > 300 && ports[0].d2h_open && ports[1].h2d_current_begun;
      endcase
    end
    check(placed, $sformatf("lclk reset %0d: traffic not in place", round));

    // just before the edge that takes the beat, or at a point after an edge
    case (round)
      0, 1: #(9.85);
      2: begin
        @(posedge emu_clk);
        #7.3;
      end
      default: begin
        @(posedge emu_clk);
        #0.05;
      end
    endcase
    lclk_reset_enter();

    // The drive can take the zero words of the idle pins for a data dword before it sees rx_locked
    // fall, so its check for data outside a frame is dropped from the reset on.
    for (int p = 0; p < PORTS; p++)
      ports[p].link_active = 0;
    repeat (60) @(posedge emu_clk);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].clear_counts();
      check(!port_frame_open[p], $sformatf("lclk reset %0d: port %0d's d2h frame still open after 60 emu_clk cycles",
                                           round, p));
    end

    lclk_reset_leave();
    poll(REG_RESET_STATUS, 32'h1, 32'h0, 50, "lclk side out of reset");
    lclk_reset_watch = 0;
    poll(REG_RATE_STATUS, 32'h3, 32'h2, 50, "Gen1 after the lclk reset");
    set_drive_rate(0);
    start_links(1);
    limit = $realtime + 100000.0;
    while ((ports[0].abort_mode || ports[1].abort_mode || ports[2].abort_mode || ports[3].abort_mode) &&
           $realtime < limit)
      @(posedge emu_clk);
    repeat (200) @(posedge emu_clk);
    for (int p = 0; p < PORTS; p++) begin
      while (ports[p].expect_d2h.size() && ports[p].expect_d2h[0].epoch < ports[p].epoch)
        void'(ports[p].expect_d2h.pop_front());
      ports[p].d2h_abort_allowed = 0;
      check(!ports[p].abort_mode && ports[p].aborts_seen == ports[p].abort_target,
            $sformatf("lclk reset %0d: port %0d reported %0d host frames aborted, %0d owed", round, p,
                      ports[p].aborts_seen, ports[p].abort_target));
    end

    // traffic after the reset, with port 1's read behind its write's status as above
    ports[1].received_types.delete();
    write_dma(1, 4);
    wait_for_type(1, FIS_DMA_ACTIVATE, 200);
    host_data(1, 2048);
    for (int p = 0; p < PORTS; p++)
      if (p != 1)
        read_fpdma(p, 6, 2);
    wait_for_type(1, FIS_REG_D2H, 200);
    read_fpdma(1, 6, 2);
    wait_quiet(300);
    for (int p = 0; p < PORTS; p++)
      check_counters(p);
  endtask

  task automatic test_reset_lclk_crossing();
    crossing_watch = 1;
    for (int round = 0; round < 4; round++) begin
      start_links(1);
      lclk_reset_round(round);
    end
    crossing_watch = 0;
    check(emu_side_changes > 0, "crossing watch saw no changes");
    finish_checks();
  endtask

  // An lclk-side access cut by the lclk reset, asserted lead ns before data-phase edge number
  // position. The hclk side learns of the reset only through its synchronizer, so an acknowledge
  // that left the lclk side before the reset may still complete the access with OKAY.
  task automatic ahb_cut(bit is_write, logic [11:0] address, int position, realtime lead, bit okay_allowed);
    logic [31:0] data;
    bit error;
    bit completed;
    logic [1:0] prior;
    logic [1:0] response;
    int waits;
    string access;
    access = $sformatf("%s %03h with the lclk reset %.2f ns before data-phase edge %0d", is_write ? "write" : "read",
                       address, lead, position);
    fork
      begin
        @(negedge hclk);
        u_ahb.access(is_write, address, 32'h0000_000E, data, error, completed);
      end
      begin
        @(posedge hclk iff (ahb_sel === 1'b1 && ahb_trans[1] === 1'b1 && ahb_readyout === 1'b1));
        repeat (position - 1) @(posedge hclk);
        #(10.0 - lead);
        prior = {ahb_readyout, ahb_resp};
        lclk_reset_enter();
        #(lead + 0.2);
        response = {ahb_readyout, ahb_resp};
        check(prior === 2'b00, $sformatf("%s: HREADYOUT %b HRESP %b before the reset, expected a wait cycle", access,
                                          prior[1], prior[0]));
        if (lead < 1.0)
          check(response === prior, $sformatf("%s: HREADYOUT %b HRESP %b after that edge, expected no change", access,
                                               response[1], response[0]));

        // wait cycles, then exactly two cycles of ERROR
        waits = 0;
        while (response === 2'b00 && waits < 16) begin
          @(posedge hclk);
          #0.2;
          response = {ahb_readyout, ahb_resp};
          waits++;
        end
        if (!(okay_allowed && response === 2'b10)) begin
          check(response === 2'b01, $sformatf("%s: HREADYOUT %b HRESP %b after %0d wait cycles, expected the first ERROR cycle",
                                              access, response[1], response[0], waits));
          @(posedge hclk);
          #0.2;
          response = {ahb_readyout, ahb_resp};
          check(response === 2'b11, $sformatf("%s: HREADYOUT %b HRESP %b, expected the second ERROR cycle", access,
                                              response[1], response[0]));
        end
      end
    join
    check(completed && (error || okay_allowed), $sformatf("%s: ended %s", access, error ? "ERROR" : "OKAY"));
    if (completed && !error)
      $display("ahb error: %s ended OKAY, its acknowledge already crossing", access);

    #100.0;
    lclk_reset_leave();
    poll(REG_RESET_STATUS, 32'h1, 32'h0, 50, "lclk side out of reset");
    lclk_reset_watch = 0;
    if (is_write)
      reg_expect(address, 32'hF, 32'h2, $sformatf("after the %s", access));
  endtask

  task automatic test_reset_ahb_error();
    logic [31:0] data;
    int write_waits;
    int read_waits;

    // shortest handshakes, so that every edge swept lies inside the data phase
    write_waits = 100;
    read_waits = 100;
    for (int i = 0; i < 12; i++) begin
      reg_write(port_register(0, REG_CONTROL), 32'h2);
      if (last_wait_cycles < write_waits)
        write_waits = last_wait_cycles;
      reg_read(port_register(0, REG_STATUS), data);
      if (last_wait_cycles < read_waits)
        read_waits = last_wait_cycles;
      repeat (1 + i % 4) @(posedge pclk_g1);
    end
    $display("ahb error: shortest handshakes %0d wait cycles for a write, %0d for a read", write_waits, read_waits);
    check(write_waits >= 3 && read_waits >= 3, "handshakes too short to sweep");

    for (int position = 1; position < write_waits; position++)
      ahb_cut(1, port_register(0, REG_CONTROL), position, 0.05, position == write_waits - 1);
    for (int position = 1; position < read_waits; position++)
      ahb_cut(0, port_register(0, REG_STATUS), position, 0.05, position == read_waits - 1);
    ahb_cut(1, port_register(2, REG_CONTROL), write_waits / 2, 4.0, 0);

    // the first access after the reset is served
    reg_write(port_register(0, REG_CONTROL), 32'hE);
    reg_expect(port_register(0, REG_CONTROL), 32'hF, 32'hE, "CONTROL_0 after the cut accesses");
    finish_checks();
  endtask

  function automatic bit reset_test_known(string name);
    return name inside {"reset_power_pins", "reset_switch_pins", "reset_emu_crossing", "reset_lclk_crossing",
                        "reset_ahb_error"};
  endfunction

  `SSA_TEST_LIMITED("reset_power_pins", test_reset_power_pins, 300)
  `SSA_TEST_LIMITED("reset_switch_pins", test_reset_switch_pins, 300)
  `SSA_TEST_LIMITED("reset_emu_crossing", test_reset_emu_crossing, 1500)
  `SSA_TEST_LIMITED("reset_lclk_crossing", test_reset_lclk_crossing, 1500)
  `SSA_TEST_LIMITED("reset_ahb_error", test_reset_ahb_error, 300)
