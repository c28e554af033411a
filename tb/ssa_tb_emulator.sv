module ssa_tb_emulator #(
  parameter int PORT = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  output logic [31:0] h2d_data,
  output logic        h2d_valid,
  output logic        h2d_last,
  input  logic        h2d_ready,
  input  logic [1:0]  status,
  input  logic        status_valid,
  input  logic [31:0] d2h_data,
  input  logic        d2h_valid,
  input  logic        d2h_last,
  input  logic        d2h_error,
  output logic        d2h_ready
);

  import ssa_tb_pkg::*;

  ssa_port_state port;
  ssa_frame sending;
  int send_index = 0;
  logic [31:0] receive_dwords[$];
  logic [31:0] random_seed = '0;
  bit beat_taken = 0;
  bit reset_pulse = 0;

  function automatic void start();
    h2d_data = 32'h0;
    h2d_valid = 0;
    h2d_last = 0;
    d2h_ready = 0;
    random_seed = 32'hE0E0_0001 + PORT * 7919;
  endfunction

  initial begin
    start();
    forever begin
      wait (ports[PORT] != null);
      port = ports[PORT];
      @(ports_dropped);
      port = null;
      sending = null;
      send_index = 0;
      receive_dwords.delete();
      beat_taken = 0;
      reset_pulse = 0;
      start();
    end
  end

  function automatic int random_below(int limit);
    return int'(next_random(random_seed) % 32'(limit));
  endfunction

  // sample at the edge
  always @(posedge clock) begin
    if (port != null && reset_n) begin
      beat_taken = h2d_valid && h2d_ready;
      if (beat_taken) begin
        if (send_index == 0) begin
          port.h2d_frames_begun++;
          port.h2d_current_begun = 1;
        end
        if (h2d_last) begin
          port.h2d_frames_accepted++;
          port.accepted_tags.push_back(sending != null ? queued_tag(sending) : -1);
          sending = null;
          port.h2d_current = null;
          port.h2d_current_begun = 0;
        end else begin
          send_index++;
        end
      end

      if (d2h_valid && d2h_ready)
        receive_beat();

      if (status_valid)
        receive_status();
    end
  end

  // a reset pulse that falls between two clock edges is still taken
  always @(negedge reset_n)
    reset_pulse = 1;

  // drive between edges
  always @(negedge clock) begin
    if (port == null) begin
    end else if (!reset_n || reset_pulse) begin
      reset_pulse = 0;
      h2d_valid <= 0;
      h2d_last <= 0;
      d2h_ready <= 0;
      sending = null;
      port.h2d_current = null;
      port.h2d_current_begun = 0;
      receive_dwords.delete();
      port.queued_tags = '0;
      port.accepted_tags.delete();
    end else begin
      if (!h2d_valid || beat_taken) begin
        // ata: no non-queued command while queued commands are outstanding
        if (sending == null && port.host_tx.size() &&
            !(is_command(port.host_tx[0]) && !is_queued_command(port.host_tx[0]) && port.queued_tags != 0)) begin
          sending = port.host_tx.pop_front();
          if (is_queued_command(sending))
            port.queued_tags[queued_tag(sending)] = 1'b1;
          send_index = 0;
          sending.epoch = port.epoch;
          port.expect_h2d.push_back(sending);
          port.h2d_current = sending;
          port.h2d_current_begun = 0;
        end

        // a stall inside the frame leaves the adapter's fifo dry
        port.h2d_stalled = sending != null && port.h2d_stall_at >= 0 && send_index == port.h2d_stall_at;
        if (sending != null && !port.h2d_stalled &&
            (port.valid_percent >= 100 || random_below(100) < port.valid_percent)) begin
          h2d_valid <= 1;
          h2d_data <= sending.dwords[send_index];
          h2d_last <= send_index == sending.dwords.size() - 1;
        end else begin
          h2d_valid <= 0;
          h2d_last <= 0;
        end
      end
      beat_taken = 0;
      d2h_ready <= port.ready_percent >= 100 || random_below(100) < port.ready_percent;
    end
  end

  task automatic receive_beat();
    if ($isunknown({d2h_data, d2h_last, d2h_error}))
      fail($sformatf("port %0d: unknown value on the d2h stream", PORT));
    receive_dwords.push_back(d2h_data);
    port.d2h_open = !d2h_last;
    port.d2h_dwords++;
    port.d2h_last_time = $time;
    if (d2h_last) begin
      check_frame(d2h_error);
      receive_dwords.delete();
    end
  endtask

  function automatic bit prefix_matches(ssa_frame expected, int length);
    if (length > expected.dwords.size())
      return 0;
    for (int i = 0; i < length; i++)
      if (receive_dwords[i] !== expected.dwords[i])
        return 0;
    return 1;
  endfunction

  task automatic check_frame(bit error);
    ssa_frame expected;
    int found = 0;
    if (verbose > 0)
      $display("%t port %0d: emulator receives type %02h, %0d dwords, first payload %08h, error %0d", $realtime, PORT,
               receive_dwords[0][7:0], receive_dwords.size(), receive_dwords.size() > 1 ? receive_dwords[1] : 32'h0, error);
    port.d2h_frames++;
    port.received_types.push_back(receive_dwords[0]);
    if (receive_dwords[0][7:0] == FIS_SDB && receive_dwords.size() == 2 && !error)
      port.queued_tags &= ~receive_dwords[1];
    if (error)
      port.d2h_errors_seen++;
    checks++;

    if (port.expect_d2h.size() == 0) begin
      fail($sformatf("port %0d: d2h frame (type %02h, %0d dwords, error %0d) with none expected",
                     PORT, receive_dwords[0][7:0], receive_dwords.size(), error));
      return;
    end

    // after an emulator reset the stream resumes at some later frame boundary
    if (port.d2h_resync) begin
      found = -1;
      foreach (port.expect_d2h[i])
        if (found < 0 && same_dwords(port.expect_d2h[i].dwords, receive_dwords) &&
            port.expect_d2h[i].error == error)
          found = i;
      if (found < 0) begin
        fail($sformatf("port %0d: d2h frame (type %02h, %0d dwords) after the emulator reset matches no expected frame",
                       PORT, receive_dwords[0][7:0], receive_dwords.size()));
        return;
      end
      for (int i = 0; i < found; i++)
        void'(port.expect_d2h.pop_front());
      port.d2h_skipped += found;
      port.d2h_resync = 0;
      void'(port.expect_d2h.pop_front());
      return;
    end

    expected = port.expect_d2h.pop_front();

    // a frame cut by an lclk reset ends with one dword carrying last and error
    if (error && port.d2h_abort_allowed) begin
      port.d2h_abort_allowed = 0;
      check(receive_dwords[receive_dwords.size() - 1] == 32'h0,
            $sformatf("port %0d: dword closing a frame cut by the lclk reset is %08h, expected 0", PORT,
                      receive_dwords[receive_dwords.size() - 1]));
      check(prefix_matches(expected, receive_dwords.size() - 1),
            $sformatf("port %0d: aborted %s is no prefix of the frame sent (%0d dwords)", PORT,
                      expected.name, receive_dwords.size()));
      return;
    end

    if (expected.overflow) begin
      check(error, $sformatf("port %0d: %s overrun past the receive FIFO arrived without error", PORT, expected.name));
      return;
    end

    if (expected.partial) begin
      check(error, $sformatf("port %0d: %s cut by SYNC arrived without error", PORT, expected.name));
      check(prefix_matches(expected, receive_dwords.size() - 1),
            $sformatf("port %0d: %s cut by SYNC is no prefix of the frame sent (%0d dwords)", PORT,
                      expected.name, receive_dwords.size()));
      return;
    end

    if (receive_dwords.size() != expected.dwords.size()) begin
      fail($sformatf("port %0d: %s arrived with %0d dwords, expected %0d (type %02h)", PORT,
                     expected.name, receive_dwords.size(), expected.dwords.size(), receive_dwords[0][7:0]));
      return;
    end
    foreach (receive_dwords[i])
      if (receive_dwords[i] !== expected.dwords[i]) begin
        fail($sformatf("port %0d: %s dword %0d is %08h, expected %08h", PORT, expected.name, i,
                       receive_dwords[i], expected.dwords[i]));
        return;
      end
    check(error == expected.error, $sformatf("port %0d: %s error flag %0d, expected %0d", PORT,
                                             expected.name, error, expected.error));
  endtask

  task automatic receive_status();
    ssa_status_expect expected;
    int tag;
    port.statuses_seen++;
    checks++;

    // a queued command that failed on the link is not outstanding
    if (port.accepted_tags.size()) begin
      tag = port.accepted_tags.pop_front();
      if (tag >= 0 && status != STATUS_OK)
        port.queued_tags[tag] = 1'b0;
    end

    // every frame begun before an lclk reset ended, and given no status before it, is aborted
    if (port.abort_mode && !port.abort_grace) begin
      port.aborts_seen++;
      check(status == STATUS_ABORTED, $sformatf("port %0d: host frame status %02b after the lclk reset, expected 11 (aborted frame %0d)",
                                                PORT, status, port.aborts_seen));
      if (port.abort_target >= 0 && port.aborts_seen >= port.abort_target)
        port.abort_mode = 0;
      return;
    end

    if (port.expect_status.size() == 0) begin
      fail($sformatf("port %0d: host frame status %02b with none expected", PORT, status));
      return;
    end
    expected = port.expect_status.pop_front();
    check(status == expected.status, $sformatf("port %0d: host frame status %02b, expected %02b (%s)",
                                               PORT, status, expected.status, expected.name));
    if (port.abort_grace) begin
      port.abort_grace = 0;
      port.expect_status.delete();
    end
  endtask

endmodule
