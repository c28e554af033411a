module ssa_tb_drive #(
  parameter int LANE = 0
) (
  input  logic        clock,
  input  logic [15:0] tx_data,
  input  logic [1:0]  tx_k,
  input  logic [2:0]  tx_control,
  output logic [15:0] rx_data,
  output logic [1:0]  rx_k,
  output logic [3:0]  rx_status
);

  import ssa_tb_pkg::*;

  typedef enum int {
    NOCOMM, IDLE, SEND_X_RDY, SEND_DATA, SEND_EOF, SEND_WTRM, SEND_ABORT,
    RECEIVE_R_RDY, RECEIVE_R_IP, RECEIVE_RESPONSE, RECEIVE_ABORT
  } link_state_t;

  ssa_port_state port;
  link_state_t state;
  longint word_index = 0;

  // phy and wire
  typedef struct {
    logic [15:0] data;
    logic [1:0] k;
    longint index;
    int serial;
    bit answered;
    bit first;
  } line_word_t;

  line_word_t to_drive[$];
  line_word_t from_drive[$];
  line_word_t seen;
  line_word_t seen_first;
  line_word_t seen_pair[2];
  line_word_t sent_pair[2];
  logic [15:0] pin_previous = '0;
  logic [1:0] pin_previous_k = '0;
  logic [31:0] pin_primitive = '0;
  int pin_xrdy_serial = 0;
  int pin_answer_serial = -1;
  bit locked = 0;
  int lock_loss_left = 0;
  bit cominit_seen = 0;
  bit comwake_seen = 0;
  int decode_error_left = 0;
  int unlock_left = 0;
  int unlock_wait = 0;
  int unlock_pending = 0;
  int error_word = -1;

  // receive decode
  logic [15:0] first_word = '0;
  logic [1:0] first_k = '0;
  longint first_word_index = 0;
  bit have_first = 0;
  bit cont_active = 0;
  int align_run = 0;
  logic [31:0] host_primitive = '0;
  logic [31:0] previous_primitive = '0;
  longint host_primitive_index = 0;
  longint xrdy_received_index = -1;
  longint rrdy_answer_index = -1;
  longint last_align_index = 0;
  int xrdy_serial_received = 0;

  // receive frame
  bit receiving = 0;
  bit receive_done = 0;
  bit receive_aborted = 0;
  logic [15:0] receive_scrambler = '0;
  logic [31:0] receive_dwords[$];

  // transmit
  logic [31:0] send_dword = '0;
  bit send_primitive = 0;
  bit second_word = 0;
  line_word_t sent;
  int send_answer_serial = -1;
  logic [31:0] last_primitive = '0;
  int repeat_count = 0;
  int align_counter = 0;
  logic [31:0] junk_seed = '0;
  logic [31:0] random_seed = '0;

  // frame being sent
  ssa_frame frame;
  ssa_frame sent_expectation;
  int data_index = 0;
  logic [15:0] send_scrambler = '0;
  logic [31:0] send_crc = '0;
  int run_on_left = 0;
  bit holding_for_adapter = 0;
  int own_hold_left = 0;
  bit own_hold_answered = 0;
  bit own_hold_active = 0;
  int own_hold_slots = 0;
  longint hold_start_index = 0;
  longint xrdy_index = 0;
  bit xrdy_first = 0;
  int gap_left = 0;
  bit align_pending = 0;
  int eof_aligns = 0;
  int wtrm_wait = 0;

  // host frame being received
  int host_hold_at = 0;
  int host_hold_length = 0;
  bit host_hold_done = 0;
  int host_sync_at = 0;
  bit host_error = 0;
  int response_wait = 0;
  logic [1:0] answer = '0;
  bit rrdy_pending = 0;
  int rrdy_wait = 0;
  int rrdy_hold_left = 0;
  longint rrdy_started_index = -1;

  // command model
  int write_remaining[$];
  int write_tag[$];
  bit write_queued[$];
  bit identify_pending = 0;

  function automatic void start();
    rx_data = 16'h0000;
    rx_k = 2'b00;
    rx_status = 4'h0;
    state = NOCOMM;
    junk_seed = 32'hACE1_0000 + LANE;
    random_seed = 32'h5EED_0000 + LANE * 977;
    last_primitive = 32'h0;
    host_primitive = 32'h0;
    to_drive.delete();
    from_drive.delete();
    pin_previous = '0;
    pin_previous_k = '0;
    pin_primitive = '0;
    pin_xrdy_serial = 0;
    pin_answer_serial = -1;
    xrdy_serial_received = 0;
    send_answer_serial = -1;
    lock_loss_left = 0;
    seen_pair[0] = '{data: PRIM_ALIGN[15:0], k: 2'b01, index: 0, serial: 0, answered: 0, first: 1};
    seen_pair[1] = '{data: PRIM_ALIGN[31:16], k: 2'b00, index: 0, serial: 0, answered: 0, first: 0};
    sent_pair = seen_pair;
  endfunction

  initial begin
    start();
    forever begin
      wait (ports[LANE] != null);
      port = ports[LANE];
      @(ports_dropped);
      clear();
    end
  end

  function automatic void clear();
    port = null;
    word_index = 0;

    // phy
    cominit_seen = 0;
    comwake_seen = 0;
    decode_error_left = 0;
    unlock_left = 0;
    unlock_wait = 0;
    unlock_pending = 0;
    error_word = -1;

    // receive
    first_word = '0;
    first_k = '0;
    first_word_index = 0;
    have_first = 0;
    cont_active = 0;
    align_run = 0;
    previous_primitive = '0;
    host_primitive_index = 0;
    xrdy_received_index = -1;
    rrdy_answer_index = -1;
    last_align_index = 0;
    receiving = 0;
    receive_done = 0;
    receive_aborted = 0;
    receive_scrambler = '0;
    receive_dwords.delete();

    // transmit
    send_dword = '0;
    send_primitive = 0;
    second_word = 0;
    repeat_count = 0;
    align_counter = 0;
    frame = null;
    sent_expectation = null;
    data_index = 0;
    send_scrambler = '0;
    send_crc = '0;
    run_on_left = 0;
    holding_for_adapter = 0;
    own_hold_left = 0;
    own_hold_answered = 0;
    own_hold_active = 0;
    own_hold_slots = 0;
    hold_start_index = 0;
    xrdy_index = 0;
    xrdy_first = 0;
    gap_left = 0;
    align_pending = 0;
    eof_aligns = 0;
    wtrm_wait = 0;

    // host frames and commands
    host_hold_at = 0;
    host_hold_length = 0;
    host_hold_done = 0;
    host_sync_at = 0;
    host_error = 0;
    response_wait = 0;
    answer = '0;
    rrdy_pending = 0;
    rrdy_wait = 0;
    rrdy_hold_left = 0;
    rrdy_started_index = -1;
    write_remaining.delete();
    write_tag.delete();
    write_queued.delete();
    identify_pending = 0;
    start();
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random(random_seed) % 32'(limit));
  endfunction

  // phy model, with lock loss at the adapter's receiver alone
  always @(negedge clock) begin
    if (port != null && port.lock_loss > 0) begin
      lock_loss_left = port.lock_loss;
      port.lock_loss = 0;
    end
    if (tx_control[1]) begin
      cominit_seen = 1;
      comwake_seen = 0;
    end else if (tx_control[2] && cominit_seen) begin
      comwake_seen = 1;
    end
    locked = comwake_seen && !tx_control[0] && !tx_control[2] && unlock_left == 0;
    rx_status = {decode_error_left > 0, comwake_seen, cominit_seen, locked && lock_loss_left == 0};
    if (lock_loss_left > 0)
      lock_loss_left--;
    if (decode_error_left > 0)
      decode_error_left--;
    if (unlock_left > 0)
      unlock_left--;
    if (unlock_wait > 0) begin
      unlock_wait--;
      if (unlock_wait == 0)
        unlock_left = unlock_pending;
    end
  end

  // one word each way per clock
  always @(negedge clock) begin
    if (port != null) begin
      word_index++;
      delay_to_drive();
      receive_word();
      transmit_word();
      delay_from_drive();
      port.word_index = word_index;
      port.second_word = second_word;
    end
  end

  // PHY and cable latency each way, in whole dwords. A change of latency repeats or drops whole
  // dwords at the head of the line, so it is made only while the link is idle or down.
  task automatic delay_to_drive();
    line_word_t word;
    logic [31:0] code;
    int depth;
    word = '{data: tx_data, k: tx_k, index: word_index, serial: 0, answered: 0, first: 0};

    // x_rdy runs at the pins, and whether the drive's answer to the latest has arrived
    word.answered = pin_xrdy_serial > 0 && pin_answer_serial == pin_xrdy_serial;
    code = {tx_data, pin_previous};
    if (pin_previous_k == 2'b01 && tx_k == 2'b00 && code != PRIM_ALIGN && code != PRIM_CONT &&
        (pin_previous[7:0] == 8'hBC || pin_previous[7:0] == 8'h7C)) begin
      if (code == PRIM_X_RDY && pin_primitive != PRIM_X_RDY)
        pin_xrdy_serial++;
      pin_primitive = code;
    end
    word.serial = pin_xrdy_serial;
    pin_previous = tx_data;
    pin_previous_k = tx_k;

    to_drive.push_back(word);
    depth = 2 * port.latency_to_drive + 1;
    if (!have_first) begin
      while (to_drive.size() > depth) begin
        void'(to_drive.pop_front());
        void'(to_drive.pop_front());
      end
      while (to_drive.size() < depth) begin
        to_drive.push_front(seen_pair[1]);
        to_drive.push_front(seen_pair[0]);
      end
    end
    seen = to_drive.pop_front();
    if (have_first)
      seen_pair = '{seen_first, seen};
  endtask

  task automatic delay_from_drive();
    int depth;
    from_drive.push_back(sent);
    depth = 2 * port.latency_from_drive + 1;
    if (from_drive[0].first) begin
      while (from_drive.size() > depth) begin
        void'(from_drive.pop_front());
        void'(from_drive.pop_front());
      end
      while (from_drive.size() < depth) begin
        from_drive.push_front(sent_pair[1]);
        from_drive.push_front(sent_pair[0]);
      end
    end
    sent = from_drive.pop_front();
    rx_data = sent.data;
    rx_k = sent.k;
    if (sent.first)
      sent_pair[0] = sent;
    else
      sent_pair[1] = sent;
    if (sent.serial > 0)
      pin_answer_serial = sent.serial;
  endtask

  task automatic receive_word();
    logic [31:0] dword = '0;
    if (verbose > 1 && LANE == verbose_lane && $realtime >= verbose_from && $realtime < verbose_from + 2000.0)
      $display("%t lane %0d: adapter %04h k %02b control %03b, drive %04h k %02b status %04b, %s", $realtime, LANE,
               tx_data, tx_k, tx_control, rx_data, rx_k, rx_status, state.name());
    if (seen.k[0] && (seen.data[7:0] == 8'hBC || seen.data[7:0] == 8'h7C)) begin
      first_word = seen.data;
      first_k = seen.k;
      first_word_index = word_index;
      seen_first = seen;
      have_first = 1;
    end else if (have_first) begin
      dword = {seen.data, first_word};
      have_first = 0;
      receive_dword(dword, first_k[0], first_word_index);
    end else begin
      first_word = seen.data;
      first_k = seen.k;
      first_word_index = word_index;
      seen_first = seen;
      have_first = 1;
    end
  endtask

  task automatic receive_dword(logic [31:0] dword, bit is_primitive, longint index);
    if (is_primitive) begin
      if (dword == PRIM_ALIGN) begin
        align_run++;
        last_align_index = index;
        return;
      end
      align_run = 0;
      if (dword == PRIM_CONT) begin
        cont_active = 1;
        return;
      end
      cont_active = 0;
      previous_primitive = host_primitive;
      if (dword != host_primitive) begin
        if (verbose > 0)
          $display("%t lane %0d: adapter sends %s, drive state %s", $realtime, LANE, primitive_name(dword), state.name());
        host_primitive_changed(dword, index);
      end
      host_primitive = dword;
      case (dword)
        PRIM_SOF: begin
          // the adapter needs a whole r_rdy dword and a register before it can answer with sof
          check(previous_primitive == PRIM_X_RDY && rrdy_answer_index >= 0 && index >= rrdy_answer_index + 2,
                $sformatf("lane %0d: SOF after %s without my R_RDY answering this X_RDY (X_RDY at word %0d, my R_RDY since %s, last R_RDY run from word %0d, SOF at word %0d)",
                          LANE, primitive_name(previous_primitive), xrdy_received_index,
                          rrdy_answer_index < 0 ? "none" : $sformatf("word %0d", rrdy_answer_index),
                          rrdy_started_index, index));
          check(seen_first.answered,
                $sformatf("lane %0d: SOF left the adapter at pin word %0d before my R_RDY for its X_RDY had reached the adapter",
                          LANE, seen_first.index));
          receiving = 1;
          receive_done = 0;
          receive_aborted = 0;
          receive_scrambler = 16'hFFFF;
          receive_dwords.delete();
        end
        PRIM_EOF: begin
          if (receiving) begin
            receiving = 0;
            receive_done = 1;
          end
        end
        PRIM_SYNC: begin
          if (receiving) begin
            receiving = 0;
            receive_aborted = 1;
          end
        end
        default: ;
      endcase
    end else begin
      align_run = 0;
      if (cont_active)
        return;
      if (receiving) begin
        receive_dwords.push_back(dword ^ scrambler_step(receive_scrambler));
        host_primitive = 32'h0;
      end
      else if (port.link_active)
        fail($sformatf("lane %0d: data dword %08h outside a frame after %s", LANE, dword,
                       primitive_name(host_primitive)));
    end
  endtask

  // hold response in lclk cycles, counted from the edge that would launch the word at a real phy
  task automatic host_primitive_changed(logic [31:0] dword, longint index);
    int response = 0;
    bit contended = 0;
    if (dword == PRIM_HOLDA && own_hold_active && !own_hold_answered) begin
      own_hold_answered = 1;
      response = int'(index - hold_start_index);
      contended = last_align_index + 4 >= hold_start_index && last_align_index <= index;
      if (contended) begin
        port.hold_contended++;
        if (response > port.hold_max_contended)
          port.hold_max_contended = response;
      end else begin
        port.hold_events++;
        if (response > port.hold_max)
          port.hold_max = response;
      end
    end
    if (dword == PRIM_X_RDY) begin
      xrdy_received_index = index;
      xrdy_serial_received = seen.serial;
      rrdy_answer_index = -1;
    end
    if (dword == PRIM_R_RDY && state == SEND_X_RDY && xrdy_first) begin
      response = int'(index - xrdy_index);
      xrdy_first = 0;
      if (response > port.xrdy_max_wait)
        port.xrdy_max_wait = response;
    end
    if (dword == PRIM_HOLD && (state == SEND_DATA || state == SEND_EOF || state == SEND_WTRM))
      port.adapter_holds++;
    if (dword == PRIM_HOLD && (state == RECEIVE_R_IP || state == RECEIVE_R_RDY) && receiving)
      port.adapter_tx_holds++;
    if (dword == PRIM_HOLD && state == SEND_DATA) begin
      run_on_left = port.run_on;
      holding_for_adapter = 1;
      if (port.run_on_once > 0) begin
        run_on_left = port.run_on_once;
        port.run_on_once = 0;
        if (port.run_on_keeps_crc)
          frame.overflow = 1;
        else
          frame.bad_crc = 1;
        if (sent_expectation != null) begin
          sent_expectation.error = 1;
          sent_expectation.overflow = 1;
        end
      end
    end
  endtask

  task automatic transmit_word();
    sent.index = word_index;
    if (!second_word) begin
      send_answer_serial = -1;
      next_dword();
      sent.data = send_dword[15:0];
      sent.k = {1'b0, send_primitive};
      sent.first = 1;
      sent.serial = send_answer_serial;
      if (error_word == 0)
        rx_status[3] <= 1'b1;
      second_word = 1;
    end else begin
      sent.data = send_dword[31:16];
      sent.k = 2'b00;
      sent.first = 0;
      if (error_word == 1)
        rx_status[3] <= 1'b1;
      error_word = -1;
      second_word = 0;
    end
  endtask

  function automatic void put_primitive(logic [31:0] code);
    send_primitive = 1;
    send_dword = code;
    if (code == PRIM_ALIGN)
      return;
    if (code == PRIM_R_RDY && last_primitive != PRIM_R_RDY)
      rrdy_started_index = word_index;

    // an r_rdy run that goes on under cont still answers an x_rdy seen meanwhile
    if (code == PRIM_R_RDY && rrdy_answer_index < 0 && xrdy_received_index >= 0 &&
        word_index > xrdy_received_index)
      rrdy_answer_index = word_index;
    if (code == PRIM_R_RDY && rrdy_answer_index >= 0)
      send_answer_serial = xrdy_serial_received;

    if (port.cont_enable && code == last_primitive && code != PRIM_SOF && code != PRIM_EOF &&
        code != PRIM_HOLD && code != PRIM_HOLDA) begin
      repeat_count++;
      if (repeat_count == 2) begin
        send_dword = PRIM_CONT;
      end else if (repeat_count > 2) begin
        send_primitive = 0;
        send_dword = next_random(junk_seed);
      end
    end else begin
      repeat_count = 0;
    end
    last_primitive = code;
  endfunction

  function automatic void put_data(logic [31:0] dword);
    send_primitive = 0;
    send_dword = dword ^ scrambler_step(send_scrambler);
    last_primitive = 32'h0;
    repeat_count = 0;
  endfunction

  task automatic next_dword();
    port.slot++;
    align_counter++;
    if (align_pending) begin
      align_pending = 0;
      put_primitive(PRIM_ALIGN);
      return;
    end
    if (align_counter >= 254) begin
      align_counter = 0;
      align_pending = 1;
      put_primitive(PRIM_ALIGN);
      return;
    end
    if (!locked) begin
      if (state != NOCOMM)
        link_down();
      put_primitive(PRIM_ALIGN);
      return;
    end
    if (state != NOCOMM && align_run >= 6) begin
      link_down();
    end
    link_step();
  endtask

  task automatic link_down();
    if (state != NOCOMM && state != IDLE)
      $display("%t lane %0d: link lost in state %s, phy status %04b", $realtime, LANE, state.name(), rx_status);
    if (port.cut_on_link_down && frame != null && (state == SEND_DATA || state == SEND_EOF))
      cut_expectation();
    state = NOCOMM;
    host_primitive = 32'h0;
    cont_active = 0;
    last_primitive = 32'h0;
    repeat_count = 0;
    port.link_active = 0;
    port.busy = 0;
    receiving = 0;
    receive_done = 0;
    frame = null;
    holding_for_adapter = 0;
    own_hold_active = 0;
    rrdy_pending = 0;
    rrdy_wait = 0;
    rrdy_hold_left = 0;
    write_remaining.delete();
    write_tag.delete();
    write_queued.delete();
    identify_pending = 0;
  endtask

  task automatic link_step();
    case (state)
      NOCOMM: begin
        put_primitive(PRIM_ALIGN);
        if (host_primitive == PRIM_SYNC && align_run == 0) begin
          state = IDLE;
          port.link_active = 1;
          gap_left = 2;
        end
      end

      IDLE: begin
        port.busy = 0;
        if (gap_left > 0)
          gap_left--;
        // a late answer can lapse once the adapter withdraws its x_rdy
        if (!port.late_rrdy_kept && host_primitive != PRIM_X_RDY) begin
          rrdy_pending = 0;
          rrdy_wait = 0;
        end
        if ((host_primitive == PRIM_X_RDY || rrdy_pending) && !(port.drive_tx.size() && gap_left == 0)) begin
          // a late answer stays decided even if the adapter moves on meanwhile
          if (rrdy_wait < port.rrdy_delay) begin
            rrdy_pending = 1;
            rrdy_wait++;
            put_primitive(PRIM_SYNC);
          end else begin
            rrdy_pending = 0;
            rrdy_wait = 0;
            start_receive();
            rrdy_hold_left = port.rrdy_hold;
            put_primitive(PRIM_R_RDY);
          end
        end else if (port.drive_tx.size() && gap_left == 0 && port.drive_tx[0].gap_before == 0 &&
                     word_index >= port.drive_tx[0].not_before) begin
          frame = port.drive_tx.pop_front();
          port.busy = 1;
          state = SEND_X_RDY;
          xrdy_index = word_index;
          xrdy_first = 1;
          if (port.measure && port.first_xrdy_slot < 0)
            port.first_xrdy_slot = port.slot;
          put_primitive(PRIM_X_RDY);
        end else begin
          if (port.drive_tx.size() && port.drive_tx[0].gap_before > 0)
            port.drive_tx[0].gap_before--;
          put_primitive(PRIM_SYNC);
        end
      end

      SEND_X_RDY: begin
        if (host_primitive == PRIM_R_RDY) begin
          // the phy status flags are not delayed with the words
          check(port.latency_from_drive == 0 ||
                (frame.decode_error_at < 0 && frame.eof_error_word < 0 && frame.unlock_at < 0),
                $sformatf("lane %0d: %s carries a decode error or a lock loss, which need latency 0", LANE,
                          frame.name));
          put_primitive(PRIM_SOF);
          send_scrambler = 16'hFFFF;
          send_crc = 32'h52325032;
          data_index = 0;
          port.data_sent = 0;
          holding_for_adapter = 0;
          own_hold_active = 0;
          expect_at_emulator(frame);
          port.frames_sent++;
          if (verbose > 0)
            $display("%t lane %0d: drive sends %s, %0d dwords, first payload %08h", $realtime, LANE, frame.name,
                     frame.dwords.size(), frame.dwords.size() > 1 ? frame.dwords[1] : 32'h0);
          state = SEND_DATA;
        end else begin
          if (port.measure && word_index - xrdy_index > 10)
            port.stalled_slots++;
          put_primitive(PRIM_X_RDY);
        end
      end

      SEND_DATA: send_data_step();

      SEND_EOF: begin
        if (eof_aligns > 0) begin
          eof_aligns--;
          put_primitive(PRIM_ALIGN);
        end else begin
          if (frame.eof_error_word >= 0) begin
            // eof as two data words, one of them flagged as a decode error
            send_primitive = 0;
            send_dword = PRIM_EOF;
            last_primitive = 32'h0;
            repeat_count = 0;
            error_word = frame.eof_error_word;
          end else begin
            put_primitive(PRIM_EOF);
          end
          if (port.measure)
            port.last_eof_slot = port.slot;
          wtrm_wait = 0;
          state = SEND_WTRM;
        end
      end

      SEND_WTRM: begin
        if (host_primitive == PRIM_R_OK || host_primitive == PRIM_R_ERR || host_primitive == PRIM_SYNC) begin
          if (wtrm_wait > port.wtrm_max_wait)
            port.wtrm_max_wait = wtrm_wait;
          if (host_primitive == PRIM_R_OK) begin
            port.frames_good++;
            if (frame.fis_type() != FIS_DATA && frame.dwords.size() > 7)
              port.dropped_sent++;
            if (frame.fis_type() == FIS_DMA_SETUP && int'(frame.dwords[1][4:0]) >= tag_count)
              port.bad_tags_sent++;
            check(!frame.bad_crc && frame.decode_error_at < 0 && frame.eof_error_word < 0 && !frame.overflow,
                  $sformatf("lane %0d: R_OK for %s sent with a bad crc, a decode error or a run-on past the limit",
                            LANE, frame.name));
          end else if (host_primitive == PRIM_R_ERR) begin
            port.frames_crc_error++;
            check(frame.bad_crc || frame.decode_error_at >= 0 || frame.eof_error_word >= 0 || frame.overflow,
                  $sformatf("lane %0d: R_ERR for %s sent with a good crc", LANE, frame.name));
          end else begin
            fail($sformatf("lane %0d: SYNC instead of R_OK/R_ERR for %s", LANE, frame.name));
          end
          frame = null;
          state = IDLE;
          gap_left = 1;
          put_primitive(PRIM_SYNC);
        end else begin
          wtrm_wait++;
          put_primitive(PRIM_WTRM);
        end
      end

      SEND_ABORT: begin
        put_primitive(PRIM_SYNC);
        if (host_primitive == PRIM_SYNC) begin
          frame = null;
          state = IDLE;
          gap_left = 1;
        end
      end

      RECEIVE_R_RDY: begin
        if (receiving || receive_done) begin
          state = RECEIVE_R_IP;
          receive_step();
        end else if (host_primitive != PRIM_X_RDY && rrdy_hold_left == 0) begin
          state = IDLE;
          put_primitive(PRIM_SYNC);
        end else begin
          if (rrdy_hold_left > 0)
            rrdy_hold_left--;
          put_primitive(PRIM_R_RDY);
        end
      end

      RECEIVE_R_IP: receive_step();

      RECEIVE_RESPONSE: begin
        if (response_wait > 0) begin
          response_wait--;
          put_primitive(PRIM_R_IP);
        end else begin
          put_primitive(answer == STATUS_OK ? PRIM_R_OK : PRIM_R_ERR);
          if (host_primitive == PRIM_SYNC) begin
            state = IDLE;
            gap_left = 1;
            finish_receive();
          end
        end
      end

      RECEIVE_ABORT: begin
        put_primitive(PRIM_SYNC);
        if (host_primitive == PRIM_SYNC && !receiving) begin
          state = IDLE;
          gap_left = 1;
        end
      end

      default: put_primitive(PRIM_SYNC);
    endcase
  endtask

  // drive frame payload, with run-on after the adapter's hold and holds of its own
  task automatic send_data_step();
    if (holding_for_adapter) begin
      if (host_primitive != PRIM_HOLD) begin
        holding_for_adapter = 0;
      end else if (run_on_left == 0) begin
        if (port.measure)
          port.stalled_slots++;
        put_primitive(PRIM_HOLDA);
        return;
      end else begin
        run_on_left--;
      end
    end

    if (own_hold_active) begin
      own_hold_slots++;
      if (own_hold_slots > 40) begin
        fail($sformatf("lane %0d: no HOLDA within 40 dwords of HOLD in %s", LANE, frame.name));
        own_hold_active = 0;
      end else if (own_hold_answered && own_hold_left > 0) begin
        own_hold_left--;
        put_primitive(PRIM_HOLD);
        return;
      end else if (!own_hold_answered) begin
        put_primitive(PRIM_HOLD);
        return;
      end else begin
        own_hold_active = 0;
        if (port.hold_own_percent > 0)
          frame.hold_at = data_index + 16 + random_below(200);
      end
    end

    if (data_index == frame.sync_at) begin
      port.frames_sync_sent++;
      state = SEND_ABORT;
      put_primitive(PRIM_SYNC);
      return;
    end

    if (data_index == frame.hold_at && !holding_for_adapter) begin
      frame.hold_at = -1;
      start_own_hold(frame.hold_length);
      put_primitive(PRIM_HOLD);
      return;
    end

    // a word in error, or rx_locked lost for a few dwords, while the frame goes on
    if (data_index == frame.decode_error_at)
      decode_error_left = 2;
    if (data_index == frame.unlock_at) begin
      if (frame.unlock_delay == 0) begin
        unlock_left = frame.unlock_length;
      end else begin
        unlock_wait = frame.unlock_delay;
        unlock_pending = frame.unlock_length;
      end
    end

    if (data_index >= frame.dwords.size()) begin
      put_data(frame.bad_crc ? ~send_crc : send_crc);
      state = SEND_EOF;
      eof_aligns = frame.align_before_eof ? 2 : 0;
      return;
    end

    send_crc = crc_step(send_crc, frame.dwords[data_index]);
    put_data(frame.dwords[data_index]);
    data_index++;
    port.data_sent = data_index;
  endtask

  // a frame that the link loses in mid-data ends in error, or is not sent at all if it is inline
  function automatic void cut_expectation();
    port.frames_cut++;
    if (sent_expectation == null)
      return;
    if (frame.fis_type() == FIS_DATA) begin
      sent_expectation.partial = 1;
      sent_expectation.error = 1;
      return;
    end
    foreach (port.expect_d2h[i])
      if (port.expect_d2h[i] == sent_expectation) begin
        port.expect_d2h.delete(i);
        return;
      end
  endfunction

  function automatic void start_own_hold(int length);
    own_hold_active = 1;
    own_hold_answered = 0;
    own_hold_left = length;
    own_hold_slots = 0;
    hold_start_index = word_index;
  endfunction

  // host frame reception
  task automatic start_receive();
    state = RECEIVE_R_RDY;
    port.busy = 1;
    host_hold_done = 0;
    host_hold_at = -1;
    host_hold_length = 4 + random_below(8);
    if (port.hold_host_percent > 0 && random_below(100) < port.hold_host_percent)
      host_hold_at = 1 + random_below(200);
    if (port.long_hold_at >= 0) begin
      host_hold_at = port.long_hold_at;
      host_hold_length = port.long_hold_length;
    end
    host_sync_at = port.sync_next_host_frame_at;
    port.sync_next_host_frame_at = -1;
    host_error = port.error_next_host_frame;
    port.error_next_host_frame = 0;
    receive_done = 0;
    receive_aborted = 0;
  endtask

  task automatic receive_step();
    if (receive_aborted) begin
      receive_aborted = 0;
      host_aborted_frame();
      state = RECEIVE_ABORT;
      put_primitive(PRIM_SYNC);
      return;
    end

    if (receive_done) begin
      decide_answer();
      state = RECEIVE_RESPONSE;
      response_wait = port.response_delay;
      put_primitive(response_wait > 0 ? PRIM_R_IP : (answer == STATUS_OK ? PRIM_R_OK : PRIM_R_ERR));
      if (response_wait > 0)
        response_wait--;
      return;
    end

    if (host_sync_at >= 0 && receive_dwords.size() >= host_sync_at) begin
      port.host_frames_sync++;
      push_status(STATUS_SYNC, "sync escape");
      pop_expected_h2d(1);
      host_sync_at = -1;
      state = RECEIVE_ABORT;
      put_primitive(PRIM_SYNC);
      return;
    end

    if (own_hold_active) begin
      own_hold_slots++;
      if (!own_hold_answered && own_hold_slots > 40) begin
        fail($sformatf("lane %0d: no HOLDA within 40 dwords of HOLD in a host frame", LANE));
        own_hold_active = 0;
      end else if (!own_hold_answered || own_hold_left > 0) begin
        if (own_hold_answered)
          own_hold_left--;
        put_primitive(PRIM_HOLD);
        return;
      end else begin
        own_hold_active = 0;
        if (port.hold_host_percent > 0) begin
          host_hold_done = 0;
          host_hold_at = receive_dwords.size() + 16 + random_below(200);
        end
      end
    end

    if (!host_hold_done && host_hold_at >= 0 && receiving && receive_dwords.size() >= host_hold_at) begin
      host_hold_done = 1;
      start_own_hold(host_hold_length);
      put_primitive(PRIM_HOLD);
      return;
    end

    if (host_primitive == PRIM_HOLD && receiving)
      put_primitive(PRIM_HOLDA);
    else
      put_primitive(PRIM_R_IP);
  endtask

  task automatic decide_answer();
    logic [31:0] crc = '0;
    logic [31:0] content[$];
    bit crc_good = 0;
    content = receive_dwords;
    if (content.size() == 0) begin
      fail($sformatf("lane %0d: empty host frame", LANE));
      answer = STATUS_ERROR;
      return;
    end
    crc = content.pop_back();
    crc_good = crc == crc_of(content);
    check(crc_good, $sformatf("lane %0d: host frame with bad crc (%0d dwords, type %02h)", LANE,
                              content.size(), content.size() ? content[0][7:0] : 8'h00));
    answer = (crc_good && !host_error) ? STATUS_OK : STATUS_ERROR;
    if (answer == STATUS_OK)
      port.host_frames_good++;
    else
      port.host_frames_error++;
    push_status(answer, host_error ? "injected R_ERR" : "host frame");
    compare_h2d(content);
  endtask

  task automatic finish_receive();
    logic [31:0] content[$];
    content = receive_dwords;
    void'(content.pop_back());
    if (answer == STATUS_OK && port.command_model)
      command(content);
  endtask

  function automatic void push_status(logic [1:0] status, string name);
    ssa_status_expect entry;
    entry = new;
    entry.status = status;
    entry.name = name;
    port.expect_status.push_back(entry);
  endfunction

  task automatic host_aborted_frame();
    ssa_frame expected;
    if (port.expect_h2d.size() && port.expect_h2d[0].epoch < port.epoch) begin
      void'(port.expect_h2d.pop_front());
    end else begin
      fail($sformatf("lane %0d: host ended a frame with SYNC after %0d dwords", LANE, receive_dwords.size()));
      if (port.expect_h2d.size())
        void'(port.expect_h2d.pop_front());
    end
  endtask

  function automatic void pop_expected_h2d(bit partial);
    ssa_frame expected;
    if (port.expect_h2d.size() == 0) begin
      fail($sformatf("lane %0d: host frame received with none expected", LANE));
      return;
    end
    expected = port.expect_h2d.pop_front();
    for (int i = 0; i < receive_dwords.size() && i < expected.dwords.size(); i++)
      if (receive_dwords[i] !== expected.dwords[i]) begin
        fail($sformatf("lane %0d: %s dword %0d is %08h, expected %08h", LANE, expected.name, i,
                       receive_dwords[i], expected.dwords[i]));
        break;
      end
  endfunction

  task automatic compare_h2d(logic [31:0] content[$]);
    ssa_frame expected;
    while (port.expect_h2d.size() && port.expect_h2d[0].epoch < port.epoch &&
           !same_dwords(port.expect_h2d[0].dwords, content))
      void'(port.expect_h2d.pop_front());
    if (port.expect_h2d.size() == 0) begin
      fail($sformatf("lane %0d: host frame (type %02h, %0d dwords) with none expected", LANE,
                     content[0][7:0], content.size()));
      return;
    end
    expected = port.expect_h2d.pop_front();
    checks++;
    if (expected.dwords.size() != content.size()) begin
      fail($sformatf("lane %0d: %s arrived with %0d dwords, expected %0d", LANE, expected.name,
                     content.size(), expected.dwords.size()));
      return;
    end
    foreach (content[i])
      if (content[i] !== expected.dwords[i]) begin
        fail($sformatf("lane %0d: %s dword %0d is %08h, expected %08h", LANE, expected.name, i,
                       content[i], expected.dwords[i]));
        return;
      end
  endtask

  // what the emulator must see of a frame this drive sends
  function automatic void expect_at_emulator(ssa_frame sent);
    ssa_frame expected;
    bit is_data = 0;
    is_data = sent.fis_type() == FIS_DATA;
    sent_expectation = null;
    if (!is_data && (sent.bad_crc || sent.cut_short() || sent.decode_error_at >= 0 || sent.eof_error_word >= 0 ||
                     sent.dwords.size() > 7))
      return;

    // a frame cut before its first dword left the link never reaches the router
    if (sent.cut_point() == 0)
      return;
    expected = (is_data && identify_pending) ? rewrite_identify(sent) : sent.copy();
    sent_expectation = expected;
    if (is_data)
      identify_pending = 0;
    expected.epoch = port.epoch;
    expected.error = sent.bad_crc || sent.cut_short() || sent.past_count || sent.decode_error_at >= 0 ||
                     sent.eof_error_word >= 0;
    expected.partial = sent.cut_short();
    if (expected.partial)
      while (expected.dwords.size() > sent.cut_point() + (sent.unlock_at >= 0 ? 2 : 0) && expected.dwords.size() > 1)
        void'(expected.dwords.pop_back());

    // with eof lost the frame is ended without knowing its crc dword, which may come as its last beat
    if (sent.eof_error_word >= 0) begin
      expected.partial = 1;
      expected.dwords.push_back(sent.bad_crc ? ~crc_of(sent.dwords) : crc_of(sent.dwords));
    end

    // data beyond 2048 payload dwords is cut and the fis ends in error
    if (is_data && expected.dwords.size() > 2049) begin
      expected.error = 1;
      while (expected.dwords.size() > 2049)
        void'(expected.dwords.pop_back());
    end
    port.expect_d2h.push_back(expected);
  endfunction

  // command model
  function automatic void queue_frame(ssa_frame reply);
    reply.epoch = port.epoch;
    if (reply.fis_type() == FIS_DATA) begin
      reply.align_before_eof = port.align_before_eof;
      if (port.bad_crc_data > 0) begin
        port.bad_crc_data--;
        reply.bad_crc = 1;
      end
    end
    if (port.hold_own_percent > 0 && reply.dwords.size() > 4 && random_below(100) < port.hold_own_percent)
      reply.hold_at = 1 + random_below(reply.dwords.size() - 2);
    port.drive_tx.push_back(reply);
  endfunction

  function automatic void queue_read_data(int bytes);
    int dwords = 0;
    int chunk = 0;
    dwords = bytes / 4;
    while (dwords > 0) begin
      chunk = dwords > 2048 ? 2048 : dwords;
      queue_frame(make_data(chunk, port.data_source));
      dwords -= chunk;
    end
  endfunction

  task automatic command(logic [31:0] content[$]);
    logic [7:0] fis_type = '0;
    logic [7:0] code = '0;
    logic [15:0] features = '0;
    logic [15:0] count = '0;
    int tag = 0;
    int sectors = 0;
    int received = 0;
    fis_type = content[0][7:0];

    if (fis_type == FIS_DATA) begin
      received = (content.size() - 1) * 4;
      if (write_remaining.size() == 0) begin
        fail($sformatf("lane %0d: host data FIS with no write open", LANE));
        return;
      end
      write_remaining[0] -= received;
      if (write_remaining[0] > 0) begin
        queue_frame(make_dma_activate());
      end else begin
        if (write_queued[0])
          queue_frame(make_sdb(32'h1 << write_tag[0]));
        else
          queue_frame(make_register_d2h(8'h50));
        void'(write_remaining.pop_front());
        void'(write_tag.pop_front());
        void'(write_queued.pop_front());
      end
      return;
    end

    if (fis_type != FIS_REG_H2D || !content[0][15])
      return;
    code = content[0][23:16];
    features = {content[2][31:24], content[0][31:24]};
    count = content[3][15:0];
    tag = count[7:3];
    case (code)
      8'h60: begin
        sectors = features == 0 ? 65536 : features;
        queue_frame(make_register_d2h(8'h40));
        queue_frame(make_dma_setup(32'(tag), 1, sectors * 512));
        queue_read_data(sectors * 512);
        queue_frame(make_sdb(32'h1 << tag));
      end
      8'h61: begin
        sectors = features == 0 ? 65536 : features;
        queue_frame(make_register_d2h(8'h40));
        queue_frame(make_dma_setup(32'(tag), 0, sectors * 512));
        queue_frame(make_dma_activate());
        write_remaining.push_back(sectors * 512);
        write_tag.push_back(tag);
        write_queued.push_back(1);
      end
      8'hC8, 8'h25: begin
        sectors = code == 8'hC8 ? (count[7:0] == 0 ? 256 : count[7:0]) : (count == 0 ? 65536 : count);
        queue_read_data(sectors * 512);
        queue_frame(make_register_d2h(8'h50));
      end
      8'hCA, 8'h35: begin
        sectors = code == 8'hCA ? (count[7:0] == 0 ? 256 : count[7:0]) : (count == 0 ? 65536 : count);
        queue_frame(make_dma_activate());
        write_remaining.push_back(sectors * 512);
        write_tag.push_back(0);
        write_queued.push_back(0);
      end
      8'hEC: begin
        queue_frame(make_pio_setup(512));
        queue_frame(make_identify_data(port.identify_depth, port.data_source));
        identify_pending = 1;
      end
      default: queue_frame(make_register_d2h(8'h50));
    endcase
  endtask

endmodule
