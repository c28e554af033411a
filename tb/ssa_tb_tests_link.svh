// Directed tests: link area. Included inside module ssa_tb.

  // a data fis of known transfer count, so that only its end can set the error flag
  function automatic ssa_frame push_counted_data(int p, int tag, int payload);
    ssa_frame frame;
    ports[p].drive_tx.push_back(make_dma_setup(32'(tag), 1, 4 * payload));
    frame = make_data(payload, ports[p].data_source);
    ports[p].drive_tx.push_back(frame);
    return frame;
  endfunction

  task automatic read_counter(int p, logic [11:0] offset, output int value);
    logic [31:0] data;
    reg_read(port_register(p, offset), data);
    value = int'(data[15:0]);
  endtask

  // rx_locked lost after a few dwords of a data fis and of an inline fis
  task automatic link_loss_rounds(string rate);
    ssa_frame frame;
    int errors;
    int cases;
    int index;
    errors = ports[2].d2h_errors_seen;
    cases = 0;
    for (int cut = 2; cut <= 4; cut++) begin
      for (int delay = 0; delay < 2; delay++) begin
        index = 2 * (cut - 2) + delay;
        frame = push_counted_data(2, 3, 20 + 7 * index);
        frame.unlock_at = cut + 1;
        frame.unlock_delay = delay;
        frame.unlock_length = 24 + 8 * index;
        ports[2].drive_tx.push_back(make_sdb(32'h8));
        cases++;

        // the register fis has five dwords, so its cut stays ahead of the crc
        frame = make_register_d2h(8'h41);
        frame.unlock_at = cut;
        frame.unlock_delay = delay;
        frame.unlock_length = 64 - 8 * index;
        ports[2].drive_tx.push_back(frame);
        ports[2].drive_tx.push_back(make_sdb(32'h10));
      end
    end
    wait_quiet(80);
    check(ports[2].d2h_errors_seen - errors == cases,
          $sformatf("link loss at %s: %0d FISes ended with error, expected %0d", rate,
                    ports[2].d2h_errors_seen - errors, cases));
  endtask

  task automatic test_link_loss();
    start_links(1);
    link_loss_rounds("Gen2");
    start_links(0);
    link_loss_rounds("Gen1");
    finish_checks();
  endtask

  // link_enable 0 while a long data fis arrives, and 1 again later
  task automatic link_disable_round(int payload, int cut, realtime off_ns);
    int errors;
    int cut_before;
    int sent_before;
    realtime limit;
    errors = ports[2].d2h_errors_seen;
    cut_before = ports[2].frames_cut;
    ports[2].cut_on_link_down = 1;
    void'(push_counted_data(2, 4, payload));
    ports[2].drive_tx.push_back(make_sdb(32'h10));
    sent_before = ports[2].frames_sent + 1;
    limit = $realtime + 20000.0;
    while (!(ports[2].frames_sent > sent_before && ports[2].data_sent >= cut) && $realtime < limit)
      @(negedge hclk);
    reg_write(port_register(2, REG_CONTROL), 32'h0);
    #(off_ns);
    reg_write(port_register(2, REG_CONTROL), 32'h1);
    poll(port_register(2, REG_STATUS), 32'h100, 32'h100, 100, "port 2 link_up after link_enable 1");
    wait_quiet(40);
    ports[2].cut_on_link_down = 0;
    check(ports[2].frames_cut == cut_before + 1,
          $sformatf("link_enable 0 at dword %0d of %0d did not cut the data FIS at the drive", cut, payload));
    check(ports[2].d2h_errors_seen == errors + 1,
          $sformatf("link_enable 0 at dword %0d of %0d: %0d FISes ended with error, expected 1", cut, payload,
                    ports[2].d2h_errors_seen - errors));
  endtask

  task automatic test_link_disable();
    start_links(1);
    link_disable_round(50, 8, 200.0);
    link_disable_round(600, 301, 3000.0);
    link_disable_round(250, 40, 1100.0);
    link_disable_round(400, 123, 600.0);
    start_links(0);
    link_disable_round(50, 9, 250.0);
    link_disable_round(600, 200, 2500.0);
    link_disable_round(300, 77, 800.0);
    finish_checks();
  endtask

  // a drive that runs on to its eof with the receive fifo full and replay stopped
  task automatic full_fifo_round(int p, int payload, int ready_at);
    int errors;
    int crc_errors;
    int crc_errors_after;
    int answered;
    int sent_before;
    realtime limit;
    read_counter(p, REG_RX_CRC_ERROR, crc_errors);
    errors = ports[p].d2h_errors_seen;
    answered = ports[p].frames_good + ports[p].frames_crc_error;
    ports[p].ready_percent = 0;
    ports[p].run_on = 100000;
    ports[p].run_on_once = 100000;
    ports[p].run_on_keeps_crc = 1;
    void'(push_counted_data(p, 1, payload));
    ports[p].drive_tx.push_back(make_sdb(32'h2));
    sent_before = ports[p].frames_sent + 1;

    // ready again part way, or after the drive's answer
    limit = $realtime + 40000.0;
    if (ready_at > 0) begin
      while (!(ports[p].frames_sent > sent_before && ports[p].data_sent >= ready_at) &&
             $realtime < limit)
        @(posedge emu_clk);
      ports[p].ready_percent = 100;
    end
    while (ports[p].frames_good + ports[p].frames_crc_error < answered + 2 && $realtime < limit)
      @(posedge emu_clk);
    check(ports[p].frames_good + ports[p].frames_crc_error == answered + 2,
          $sformatf("port %0d full receive FIFO: the %0d-dword data FIS was not answered", p, payload));
    check(ports[p].run_on_once == 0, $sformatf("port %0d full receive FIFO: the adapter never held the drive", p));
    ports[p].run_on = 2;
    ports[p].run_on_once = 0;
    ports[p].run_on_keeps_crc = 0;
    repeat (50) @(posedge emu_clk);
    ports[p].ready_percent = 100;

    wait_quiet(60);
    check(ports[p].d2h_errors_seen == errors + 1,
          $sformatf("port %0d full receive FIFO with %0d dwords: %0d FISes ended with error, expected 1", p, payload,
                    ports[p].d2h_errors_seen - errors));
    read_counter(p, REG_RX_CRC_ERROR, crc_errors_after);
    check(crc_errors_after == crc_errors + 1,
          $sformatf("port %0d full receive FIFO with %0d dwords: RX_CRC_ERROR_%0d rose by %0d, expected 1", p, payload,
                    p, crc_errors_after - crc_errors));
  endtask

  task automatic test_fifo_full_end();
    start_links(1);
    for (int p = 0; p < PORTS; p++)
      reg_write(port_register(p, REG_QUOTA), 32'd1);
    full_fifo_round(0, 300, 0);
    full_fifo_round(0, 900, 400);
    for (int p = 1; p < PORTS; p++)
      full_fifo_round(p, 300, 0);
    for (int p = 0; p < PORTS; p++)
      reg_write(port_register(p, REG_QUOTA), 32'd12);
    finish_checks();
  endtask

  // inline fises behind a full dword store, with the drive running on 20 dwords after each HOLDp.
  // each dword that the emulator takes lets rx_hold fall for one cycle while the receive fifo
  // still holds most of a fis, so only the fill threshold keeps R_RDYp back.
  task automatic test_fifo_threshold();
    int good [PORTS];
    int crc_errors [PORTS];
    int count = 10;
    start_links(1);
    for (int p = 0; p < PORTS; p++) begin
      good[p] = ports[p].frames_good;
      crc_errors[p] = ports[p].frames_crc_error;
      ports[p].ready_percent = 0;
      ports[p].run_on = 20;
      for (int i = 0; i < count; i++)
        ports[p].drive_tx.push_back(make_frame("vendor fis",
          {32'h0000_005B, 32'(p), 32'(i), 32'h3, 32'h4, 32'h5, 32'h6}));
      ports[p].drive_tx.push_back(make_sdb(32'h0));
    end

    // store full, then a dword now and then
    repeat (400) @(posedge emu_clk);
    for (int p = 0; p < PORTS; p++)
      ports[p].ready_percent = 3;
    repeat (1500) @(posedge emu_clk);
    for (int p = 0; p < PORTS; p++)
      ports[p].ready_percent = 100;
    wait_quiet(100);

    for (int p = 0; p < PORTS; p++) begin
      check(ports[p].frames_crc_error == crc_errors[p],
            $sformatf("port %0d: %0d inline FISes answered R_ERR behind a full dword store", p,
                      ports[p].frames_crc_error - crc_errors[p]));
      check(ports[p].frames_good == good[p] + count + 1,
            $sformatf("port %0d: %0d of %0d frames acknowledged behind a full dword store", p,
                      ports[p].frames_good - good[p], count + 1));
    end
    finish_checks();
  endtask

  // eof lost to a decode error on either of its words, then wtrm
  task automatic eof_error_rounds(string rate);
    ssa_frame frame;
    int crc_errors;
    int crc_errors_after;
    int errors;
    read_counter(2, REG_RX_CRC_ERROR, crc_errors);
    errors = ports[2].d2h_errors_seen;
    ports[2].wtrm_max_wait = 0;
    for (int word = 0; word < 2; word++) begin
      frame = make_register_d2h(8'h51);
      frame.eof_error_word = word;
      ports[2].drive_tx.push_back(frame);
      ports[2].drive_tx.push_back(make_sdb(32'h20));
      frame = push_counted_data(2, 5, 30 + word);
      frame.eof_error_word = word;
      ports[2].drive_tx.push_back(make_sdb(32'h20));
    end
    wait_quiet(40);
    $display("eof decode error at %s: longest WTRM run before the answer %0d dwords", rate, ports[2].wtrm_max_wait);
    check(ports[2].wtrm_max_wait <= 16,
          $sformatf("eof decode error at %s: the drive sent WTRM for %0d dwords before an answer", rate,
                    ports[2].wtrm_max_wait));
    check(ports[2].d2h_errors_seen == errors + 2,
          $sformatf("eof decode error at %s: %0d FISes ended with error, expected 2", rate,
                    ports[2].d2h_errors_seen - errors));
    read_counter(2, REG_RX_CRC_ERROR, crc_errors_after);
    check(crc_errors_after == crc_errors + 4,
          $sformatf("eof decode error at %s: RX_CRC_ERROR_2 rose by %0d, expected 4", rate,
                    crc_errors_after - crc_errors));
  endtask

  task automatic test_eof_decode_error();
    start_links(1);
    eof_error_rounds("Gen2");
    start_links(0);
    eof_error_rounds("Gen1");
    finish_checks();
  endtask

  // emulator reset while lane 0 announces a host frame and the drive answers late
  task automatic wait_tx_primitive(int lane, logic [31:0] code, int limit_ns);
    logic [15:0] previous;
    logic [1:0] previous_k;
    realtime limit;
    limit = $realtime + limit_ns;
    previous = 16'h0;
    previous_k = 2'b00;
    forever begin
      @(negedge drive_clock);
      if (previous == code[15:0] && previous_k == 2'b01 && phy_tx_data[lane] == code[31:16] && phy_tx_k[lane] == 2'b00)
        return;
      if ($realtime > limit) begin
        fail($sformatf("lane %0d: no %s from the adapter within %0d ns", lane, primitive_name(code), limit_ns));
        return;
      end
      previous = phy_tx_data[lane];
      previous_k = phy_tx_k[lane];
    end
  endtask

  function automatic ssa_frame make_host_frame(int length);
    logic [31:0] dwords[$];
    dwords.push_back(32'h0000_00C7);
    for (int i = 1; i < length; i++)
      dwords.push_back(32'hC700_0000 + 32'(i));
    return make_frame($sformatf("vendor host frame %0d", length), dwords);
  endfunction

  // frames begun before the pulse are no longer expected from the emulator side
  task automatic emulator_reset_pulse(realtime pulse_ns);
    emu_reset_n = 0;
    #(pulse_ns);
    emu_reset_n = 1;
    for (int p = 0; p < PORTS; p++) begin
      ports[p].epoch++;
      ports[p].d2h_resync = ports[p].expect_d2h.size() > 0;
      ports[p].d2h_open = 0;
      ports[p].host_tx.delete();
      ports[p].expect_status.delete();
    end
  endtask

  task automatic escape_round(int lead, realtime pulse_ns, int hold, int offer_edges);
    int statuses;
    realtime limit;
    ports[0].rrdy_delay = 2;
    ports[0].rrdy_hold = hold;
    host_send(0, make_host_frame(5 + 7 * lead));
    wait_tx_primitive(0, PRIM_X_RDY, 4000);
    repeat (lead) @(posedge drive_clock);
    #1.3;
    emulator_reset_pulse(pulse_ns);

    // the next frame in the third emu_clk cycle after the release
    statuses = ports[0].statuses_seen;
    repeat (offer_edges) @(posedge emu_clk);
    host_send(0, make_host_frame(40 - 5 * lead));
    limit = $realtime + 10000.0;
    while (ports[0].statuses_seen == statuses && $realtime < limit)
      @(posedge emu_clk);
    check(ports[0].statuses_seen > statuses,
          $sformatf("escape round %0d/%.0f ns/%0d: no status for the host frame after the emulator reset", lead,
                    pulse_ns, hold));
    wait_quiet(20);
    ports[0].rrdy_delay = 0;
    ports[0].rrdy_hold = 0;
  endtask

  task automatic escape_rounds();
    for (int lead = 2; lead <= 4; lead++)
      for (int hold = 2; hold <= 6; hold += 2)
        escape_round(lead, hold == 2 ? 1.0 : hold == 4 ? 12.0 : 30.0, hold, 2);
  endtask

  task automatic test_escape_handshake();
    start_links(1);
    escape_rounds();
    start_links(0);
    escape_rounds();
    finish_checks();
  endtask

  // emulator reset while lane 0 announces a host frame and the drive's sync run goes on under cont
  task automatic continued_sync_round(string rate, int lead, realtime pulse_ns, int wait_dwords, int length,
                                      bit drive_frame, output bit hung);
    ssa_frame frame;
    int statuses;
    int frames;
    int sync_run;
    logic [31:0] status;
    realtime limit;
    string round;
    round = $sformatf("escape_continued_sync at %s, X_RDY + %0d dwords, %.0f ns pulse, drive frame %0d", rate,
                      lead, pulse_ns, drive_frame);
    ports[0].rrdy_delay = wait_dwords;
    ports[0].late_rrdy_kept = 0;
    host_send(0, make_host_frame(length));
    wait_tx_primitive(0, PRIM_X_RDY, 4000);
    sync_run = g_port[0].u_drive.repeat_count;
    repeat (2 * lead) @(posedge drive_clock);
    #1.3;
    emulator_reset_pulse(pulse_ns);

    // a new host frame, and maybe one from the drive, six emu_clk cycles after the release
    statuses = ports[0].statuses_seen;
    frames = ports[0].d2h_frames;
    repeat (6) @(posedge emu_clk);
    check(sync_run >= 2 && g_port[0].u_drive.last_primitive == PRIM_SYNC &&
          g_port[0].u_drive.repeat_count > sync_run,
          $sformatf("%s: the drive's SYNC run under CONT did not last from before the X_RDY to the new frame", round));
    ports[0].rrdy_delay = 0;
    host_send(0, make_host_frame(45 - length));

    // the drive's own frame, announced 8 dwords later
    if (drive_frame) begin
      frame = make_register_d2h(8'h50);
      frame.gap_before = 8;
      ports[0].drive_tx.push_back(frame);
    end
    limit = $realtime + 10000.0;
    while (!(ports[0].statuses_seen > statuses && ports[0].d2h_frames >= frames + int'(drive_frame)) &&
           $realtime < limit)
      @(posedge emu_clk);

    hung = ports[0].statuses_seen == statuses || ports[0].d2h_frames < frames + int'(drive_frame);
    if (hung) begin
      reg_read(port_register(0, REG_STATUS), status);
      check(ports[0].statuses_seen > statuses,
            $sformatf("%s: no status for the new host frame within 10 us, STATUS_0.link_state %0d", round,
                      status[15:12]));
      check(ports[0].d2h_frames >= frames + int'(drive_frame),
            $sformatf("%s: the drive's frame did not reach the emulator within 10 us, STATUS_0.link_state %0d",
                      round, status[15:12]));
    end else begin
      wait_quiet(20);
    end
    ports[0].late_rrdy_kept = 1;
  endtask

  task automatic continued_sync_rounds(string rate, output bit hung);
    hung = 0;
    wait_quiet(40);
    for (int round = 0; round < 4 && !hung; round++)
      continued_sync_round(rate, 2 + 6 * round, round == 0 ? 1.0 : round == 1 ? 12.0 : round == 2 ? 30.0 : 7.0,
                           60 + 10 * round, 5 + 11 * round, round % 2, hung);
  endtask

  task automatic test_escape_continued_sync();
    bit hung_gen2;
    bit hung_gen1;
    start_links(1);
    continued_sync_rounds("Gen2", hung_gen2);
    start_links(0);
    continued_sync_rounds("Gen1", hung_gen1);
    if (!hung_gen2 && !hung_gen1)
      finish_checks();
  endtask

  // emulator reset as the drive's late r_rdy run for frame a begins, one primitive per dword
  task automatic stale_ready_round(string rate, int lead, realtime pulse_ns, int ready_dwords);
    int failures_before;
    int statuses;
    int good;
    int errors;
    int errors_after;
    realtime limit;
    string round;
    failures_before = failures;
    round = $sformatf("escape_stale_ready at %s, X_RDY + %0d dwords, %.0f ns pulse", rate, lead, pulse_ns);
    ports[0].cont_enable = 0;
    ports[0].rrdy_delay = 9;
    ports[0].rrdy_hold = ready_dwords;
    read_counter(0, REG_TX_ERROR, errors);
    host_send(0, make_host_frame(12));
    wait_tx_primitive(0, PRIM_X_RDY, 4000);
    repeat (2 * lead) @(posedge drive_clock);
    #1.3;
    emulator_reset_pulse(pulse_ns);

    // frame b in the third emu_clk cycle after the release
    statuses = ports[0].statuses_seen;
    good = ports[0].host_frames_good;
    repeat (2) @(posedge emu_clk);
    host_send(0, make_host_frame(20));
    limit = $realtime + 10000.0;
    while (ports[0].statuses_seen == statuses && $realtime < limit)
      @(posedge emu_clk);
    check(ports[0].statuses_seen > statuses, $sformatf("%s: no status for frame B within 10 us", round));
    check(ports[0].host_frames_good == good + 1,
          $sformatf("%s: the drive acknowledged %0d frames with R_OK, expected 1", round,
                    ports[0].host_frames_good - good));

    // a failed round leaves expectations that no later frame meets
    if (failures > failures_before) begin
      ports[0].expect_h2d.delete();
      ports[0].expect_status.delete();
    end
    wait_quiet(20);
    read_counter(0, REG_TX_ERROR, errors_after);
    check(errors_after == errors, $sformatf("%s: TX_ERROR_0 rose by %0d, expected 0", round, errors_after - errors));
    ports[0].cont_enable = 1;
    ports[0].rrdy_delay = 0;
    ports[0].rrdy_hold = 0;
  endtask

  // The r_rdy run is as long as it takes frame b's x_rdy to reach the drive, so the drive drops it
  // just before. Which reset instants catch the adapter in that window varies from round to round.
  task automatic stale_ready_rounds(string rate, int ready_dwords);
    for (int lead = 8; lead <= 10; lead++)
      for (int pulse = 0; pulse < 3; pulse++)
        stale_ready_round(rate, lead, 13.0 + 6.0 * pulse, ready_dwords);
  endtask

  task automatic test_escape_stale_ready();
    start_links(0);
    stale_ready_rounds("Gen1", 7);
    start_links(1);
    stale_ready_rounds("Gen2", 11);
    finish_checks();
  endtask

  // word 0 is the first word of the X_RDYp at the pins, and wait_tx_primitive ends in word 1
  task automatic wait_words(int words);
    repeat (words) @(posedge drive_clock);
    #1.3;
  endtask

  task automatic set_latency(int p, int to_drive, int from_drive);
    ports[p].latency_to_drive = to_drive;
    ports[p].latency_from_drive = from_drive;
    repeat (4 * (to_drive + from_drive) + 16) @(posedge drive_clock);
  endtask

  // emulator reset while the drive's late R_RDYp for frame a is on its way back through the cable
  task automatic latency_reset_round(string rate, int to_drive, int from_drive, int ready_wait, int reset_word);
    int failures_before;
    int statuses;
    int good;
    int drive_errors;
    int errors;
    int errors_after;
    realtime limit;
    string round;
    round = $sformatf("latency_emu_reset at %s, %0d/%0d dwords each way, R_RDY after %0d dwords, reset at word %0d",
                      rate, to_drive, from_drive, ready_wait, reset_word);
    failures_before = failures;
    set_latency(0, to_drive, from_drive);
    ports[0].rrdy_delay = ready_wait;
    read_counter(0, REG_TX_ERROR, errors);
    drive_errors = ports[0].host_frames_error + ports[0].host_frames_sync;
    host_send(0, make_host_frame(12));
    wait_tx_primitive(0, PRIM_X_RDY, 4000);
    wait_words(reset_word - 1);
    emulator_reset_pulse(5.0);

    // frame b in the third emu_clk cycle after the release
    statuses = ports[0].statuses_seen;
    good = ports[0].host_frames_good;
    repeat (2) @(posedge emu_clk);
    host_send(0, make_host_frame(20));
    limit = $realtime + 10000.0;
    while (ports[0].statuses_seen == statuses && $realtime < limit)
      @(posedge emu_clk);
    check(ports[0].statuses_seen > statuses, $sformatf("%s: no status for frame B within 10 us", round));
    check(ports[0].host_frames_good == good + 1,
          $sformatf("%s: the drive acknowledged %0d frames with R_OK, expected 1", round,
                    ports[0].host_frames_good - good));

    // a failed round leaves expectations that no later frame meets
    if (failures > failures_before) begin
      ports[0].expect_h2d.delete();
      ports[0].expect_status.delete();
    end
    wait_quiet(20);
    read_counter(0, REG_TX_ERROR, errors_after);
    drive_errors = ports[0].host_frames_error + ports[0].host_frames_sync - drive_errors;
    check(errors_after - errors == drive_errors,
          $sformatf("%s: TX_ERROR_0 rose by %0d, the drive ended %0d frames with R_ERR or SYNC", round,
                    errors_after - errors, drive_errors));
    ports[0].rrdy_delay = 0;
  endtask

  // The reset lands while the R_RDYp run is between the drive and the adapter, at a point of the
  // run that moves with the latency.
  task automatic latency_reset_rounds(string rate, int rounds);
    logic [31:0] seed;
    int to_drive;
    int from_drive;
    int ready_wait;
    seed = 32'h1A7E_0000 + 32'(rounds);
    for (int round = 0; round < rounds; round++) begin
      to_drive = 2 + int'(next_random(seed) % 6);
      from_drive = 2 + int'(next_random(seed) % 6);
      ready_wait = 2 + int'(next_random(seed) % 4);
      latency_reset_round(rate, to_drive, from_drive, ready_wait,
                          2 * to_drive + 2 * ready_wait + 4 + int'(next_random(seed) % (2 * from_drive + 2)));
    end
  endtask

  task automatic test_latency_emu_reset();
    start_links(1);
    latency_reset_round("Gen2", 7, 7, 4, 28);
    latency_reset_rounds("Gen2", 8);
    set_latency(0, 0, 0);
    start_links(0);
    latency_reset_rounds("Gen1", 4);
    finish_checks();
  endtask

  // rx_locked lost at lane 1 while frame a is announced, with frame b queued behind it and the
  // drive's late R_RDYp for a still to come through the cable
  task automatic latency_lock_round(string rate, int latency, int ready_wait, int loss_word, int loss_words,
                                    bit drive_frame, output bit hung);
    ssa_frame frame_a;
    ssa_frame frame;
    ssa_status_expect aborted;
    int failures_before;
    int statuses;
    int good;
    int frames;
    int drive_errors;
    int errors;
    int errors_after;
    logic [31:0] status;
    realtime limit;
    string round;
    round = $sformatf("latency_lock_loss at %s, %0d dwords each way, R_RDY after %0d dwords, lock lost at word %0d for %0d words, drive frame %0d",
                      rate, latency, ready_wait, loss_word, loss_words, drive_frame);
    failures_before = failures;
    set_latency(1, latency, latency);
    ports[1].rrdy_delay = ready_wait;
    read_counter(1, REG_TX_ERROR, errors);
    drive_errors = ports[1].host_frames_error + ports[1].host_frames_sync;
    statuses = ports[1].statuses_seen;
    good = ports[1].host_frames_good;
    frames = ports[1].frames_good;

    // a ends with status 11 when the link goes down
    aborted = new;
    aborted.status = STATUS_ABORTED;
    aborted.name = "frame A announced before the loss of lock";
    ports[1].expect_status.push_back(aborted);
    frame_a = make_host_frame(9);
    host_send(1, frame_a);
    host_send(1, make_host_frame(17));
    wait_tx_primitive(1, PRIM_X_RDY, 4000);

    // a never reaches the drive, which passes over it as over a frame from before an emulator reset
    frame_a.epoch = ports[1].epoch - 1;
    wait_words(loss_word - 1);
    ports[1].lock_loss = loss_words;

    // the drive's own frame, announced once it has answered a and seen the escape
    if (drive_frame) begin
      wait_words(4 * latency + 2 * ready_wait + 6 - loss_word);
      frame = make_register_d2h(8'h50);
      frame.gap_before = 5;
      ports[1].drive_tx.push_back(frame);
    end

    limit = $realtime + 10000.0;
    while (ports[1].statuses_seen < statuses + 2 && $realtime < limit)
      @(posedge emu_clk);
    hung = ports[1].statuses_seen < statuses + 2;
    if (hung) begin
      reg_read(port_register(1, REG_STATUS), status);
      fail($sformatf("%s: %0d statuses for frames A and B within 10 us, expected 2, STATUS_1 %08h (link_state %0d)",
                     round, ports[1].statuses_seen - statuses, status, status[15:12]));
    end
    check(ports[1].host_frames_good == good + 1,
          $sformatf("%s: the drive acknowledged %0d frames with R_OK, expected 1", round,
                    ports[1].host_frames_good - good));
    if (failures > failures_before) begin
      ports[1].expect_h2d.delete();
      ports[1].expect_status.delete();
    end
    wait_quiet(20);
    check(ports[1].frames_good == frames + int'(drive_frame),
          $sformatf("%s: %0d drive frames acknowledged, expected %0d", round, ports[1].frames_good - frames,
                    int'(drive_frame)));
    read_counter(1, REG_TX_ERROR, errors_after);
    drive_errors = ports[1].host_frames_error + ports[1].host_frames_sync - drive_errors;
    check(errors_after - errors == drive_errors,
          $sformatf("%s: TX_ERROR_1 rose by %0d, the drive ended %0d frames with R_ERR or SYNC", round,
                    errors_after - errors, drive_errors));
    ports[1].rrdy_delay = 0;
  endtask

  // a round that leaves the link hung ends the test, because every later round would fail on it
  task automatic latency_lock_rounds(string rate, int latency, int ready_wait, bit drive_frame, inout bit hung);
    for (int loss_word = 13; loss_word <= 25 && !hung; loss_word += 4)
      latency_lock_round(rate, latency, ready_wait, loss_word, 8 + (loss_word - 13) / 2, drive_frame, hung);
  endtask

  // rounds without the drive's own frame come first, so that they run whatever the others do
  task automatic test_latency_lock_loss();
    bit hung;
    hung = 0;
    start_links(1);
    latency_lock_rounds("Gen2", 4, 9, 0, hung);
    latency_lock_rounds("Gen2", 6, 5, 0, hung);
    set_latency(1, 0, 0);
    start_links(0);
    latency_lock_rounds("Gen1", 4, 9, 0, hung);
    set_latency(1, 0, 0);
    start_links(1);
    if (!hung)
      latency_lock_round("Gen2", 4, 9, 19, 14, 1, hung);
    latency_lock_rounds("Gen2", 4, 9, 1, hung);
    if (!hung)
      finish_checks();
  endtask

  function automatic bit link_test_known(string name);
    return name inside {"link_loss", "link_disable", "fifo_full_end", "fifo_threshold", "eof_decode_error",
                        "escape_handshake", "escape_continued_sync", "escape_stale_ready", "latency_emu_reset",
                        "latency_lock_loss"};
  endfunction

  `SSA_TEST("link_loss", test_link_loss)
  `SSA_TEST("link_disable", test_link_disable)
  `SSA_TEST("fifo_full_end", test_fifo_full_end)
  `SSA_TEST("fifo_threshold", test_fifo_threshold)
  `SSA_TEST("eof_decode_error", test_eof_decode_error)
  `SSA_TEST("escape_handshake", test_escape_handshake)
  `SSA_TEST("escape_continued_sync", test_escape_continued_sync)
  `SSA_TEST("escape_stale_ready", test_escape_stale_ready)
  `SSA_TEST("latency_emu_reset", test_latency_emu_reset)
  `SSA_TEST("latency_lock_loss", test_latency_lock_loss)
