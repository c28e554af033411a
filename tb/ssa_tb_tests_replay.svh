// Directed tests: replay area. Included inside module ssa_tb.

  function automatic bit replay_test_known(string name);
    return name inside {"discard", "drain"};
  endfunction

  `SSA_TEST("discard", test_discard)
  `SSA_TEST("drain", test_drain)

  // a hung test fails at its own limit
  task automatic replay_deadline(string name, int limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("%s still running after %0d us", name, limit_us));
        finish_run();
      end
    join_none
  endtask

  // emulator resets from 30 ns to 2.6 us, each with FISes queued behind the one under replay
  task automatic test_discard();
    real lengths [5] = '{30.0, 170.0, 750.0, 2000.0, 2600.0};
    replay_deadline("discard", 600);
    start_links(1);
    for (int p = 2; p < PORTS; p++)
      reg_write(port_register(p, REG_QUOTA), 32'd4);
    foreach (lengths[round])
      discard_round(round, lengths[round]);
    for (int p = 2; p < PORTS; p++)
      reg_write(port_register(p, REG_QUOTA), 32'd12);
    finish_checks();
  endtask

  // Ports 0 and 1 queue a Data FIS, an inline FIS and an SDB FIS, all acknowledged. Ports 2 and
  // 3 run at quota 4, so the drive is held part way through a second Data FIS when the reset
  // comes. The d2h FIFO holds the start of the first Data FIS, which is then abandoned, and
  // every FIS behind it is lost, the one still arriving included.
  task automatic discard_round(int round, real length);
    int acknowledged [PORTS];
    int holds [PORTS];
    int skipped [PORTS];
    int queued [PORTS];
    logic [15:0] lost [PORTS];
    logic [15:0] abandoned [PORTS];
    logic [31:0] data;
    realtime limit;
    bit stored;

    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_register(p, REG_LOST), data);
      lost[p] = data[15:0];
      reg_read(port_register(p, REG_ABANDONED), data);
      abandoned[p] = data[15:0];
      acknowledged[p] = ports[p].frames_good;
      holds[p] = ports[p].adapter_holds;
      skipped[p] = ports[p].d2h_skipped;
    end

    // queue with replay stopped
    for (int p = 0; p < PORTS; p++) begin
      ports[p].ready_percent = 0;
      if (p < 2) begin
        logic [31:0] dwords[$];
        ports[p].drive_tx.push_back(make_data(200 + 47 * round + 29 * p, ports[p].data_source));
        dwords.push_back(32'h0000_005B | 32'(round) << 8);
        for (int i = 1; i < 1 + (round + 2 * p) % 5; i++)
          dwords.push_back(32'(i));
        ports[p].drive_tx.push_back(make_frame("inline fis", dwords));
        ports[p].drive_tx.push_back(make_sdb(32'h1 << round));
        queued[p] = 3;
      end else begin
        ports[p].drive_tx.push_back(make_data(150 + 23 * round + 11 * p, ports[p].data_source));
        ports[p].drive_tx.push_back(make_data(800 + 170 * round + 13 * p, ports[p].data_source));
        queued[p] = 2;
      end
    end

    limit = $realtime + 60000.0;
    do begin
      @(posedge emu_clk);
      stored = 1;
      for (int p = 0; p < 2; p++)
        if (ports[p].frames_good < acknowledged[p] + 3)
          stored = 0;
      for (int p = 2; p < PORTS; p++)
        if (ports[p].frames_good < acknowledged[p] + 1 || ports[p].adapter_holds == holds[p])
          stored = 0;
    end while (!stored && $realtime < limit);
    check(stored, $sformatf("discard %0d: FISes not queued, or no HOLD at quota 4", round));

    // reset 2 us later
    #(2000.0 + 3.7 * round);
    for (int p = 2; p < PORTS; p++)
      check(ports[p].busy && ports[p].frames_good == acknowledged[p] + 1,
            $sformatf("discard %0d: port %0d's second Data FIS is not arriving at the reset", round, p));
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

    // one FIS after the reset, and it must come first
    for (int p = 0; p < PORTS; p++) begin
      ports[p].ready_percent = 100;
      ports[p].drive_tx.push_back(make_register_d2h(8'h50));
    end
    wait_quiet(200);

    for (int p = 0; p < PORTS; p++) begin
      check(ports[p].d2h_skipped - skipped[p] == queued[p],
            $sformatf("discard %0d (%.0f ns reset): port %0d: %0d of the %0d FISes queued at the reset reached the emulator",
                      round, length, p, queued[p] - (ports[p].d2h_skipped - skipped[p]), queued[p]));
      reg_read(port_register(p, REG_ABANDONED), data);
      check(data[15:0] - abandoned[p] == 16'd1,
            $sformatf("discard %0d (%.0f ns reset): ABANDONED_%0d rose by %0d, expected 1", round, length, p,
                      data[15:0] - abandoned[p]));
      reg_read(port_register(p, REG_LOST), data);
      check(data[15:0] - lost[p] == 16'(queued[p] - 1),
            $sformatf("discard %0d (%.0f ns reset): LOST_%0d rose by %0d, expected %0d", round, length, p,
                      data[15:0] - lost[p], queued[p] - 1));
      check_counters(p);
    end
  endtask

  // Replay pace at Gen1 with a ready 50 MHz stream, which takes at most 0.67 dwords per lclk
  // cycle. A drive sends at most one dword per two lclk cycles, so replay must stay above 0.5
  // with some margin for line rate to hold, and the floor is 0.52. Each port drains a stored
  // 1300-dword FIS, and the pace is timed over dwords 128 to 1280, clear of the start and of the
  // last page.
  localparam int DRAIN_FROM = 128;
  localparam int DRAIN_TO = 1280;
  localparam real DRAIN_FLOOR = 0.52;

  task automatic test_drain();
    int acknowledged [PORTS];
    int base [PORTS];
    realtime start [PORTS];
    realtime stop [PORTS];
    realtime limit;
    real pace;
    bit stored;
    bit drained;

    replay_deadline("drain", 400);
    start_links(0);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_register(p, REG_QUOTA), 32'd16);
      ports[p].ready_percent = 0;
      acknowledged[p] = ports[p].frames_good;
      ports[p].drive_tx.push_back(make_data(1300, ports[p].data_source));
    end

    limit = $realtime + 100000.0;
    do begin
      @(posedge emu_clk);
      stored = 1;
      for (int p = 0; p < PORTS; p++)
        if (ports[p].frames_good < acknowledged[p] + 1)
          stored = 0;
    end while (!stored && $realtime < limit);
    check(stored, "drain: 1300-dword FIS not stored with replay stopped");
    repeat (20) @(posedge emu_clk);

    // drain every port at once
    for (int p = 0; p < PORTS; p++) begin
      ports[p].ready_percent = 100;
      base[p] = ports[p].d2h_dwords;
      start[p] = 0.0;
      stop[p] = 0.0;
    end
    limit = $realtime + 100000.0;
    do begin
      @(posedge emu_clk);
      drained = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (start[p] == 0.0 && ports[p].d2h_dwords - base[p] >= DRAIN_FROM)
          start[p] = $realtime;
        if (stop[p] == 0.0 && ports[p].d2h_dwords - base[p] >= DRAIN_TO)
          stop[p] = $realtime;
        if (stop[p] == 0.0)
          drained = 0;
      end
    end while (!drained && $realtime < limit);
    check(drained, "drain: stored FIS not replayed within 100 us");

    for (int p = 0; p < PORTS; p++) begin
      if (stop[p] > start[p]) begin
        pace = (DRAIN_TO - DRAIN_FROM) / ((stop[p] - start[p]) / (2.0 * period_ns));
        $display("drain port %0d: %.3f dwords per lclk cycle at Gen1", p, pace);
        check(pace >= DRAIN_FLOOR, $sformatf("drain: port %0d replays %.3f dwords per lclk cycle at Gen1, floor %.2f",
                                             p, pace, DRAIN_FLOOR));
      end
      reg_write(port_register(p, REG_QUOTA), 32'd12);
    end
    finish_checks();
  endtask
