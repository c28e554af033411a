package ssa_tb_pkg;

  localparam int PORTS = 4;

  // primitives, byte 0 in [7:0]
  localparam logic [31:0] PRIM_ALIGN = 32'h7B4A4ABC;
  localparam logic [31:0] PRIM_CONT  = 32'h9999AA7C;
  localparam logic [31:0] PRIM_DMAT  = 32'h3636B57C;
  localparam logic [31:0] PRIM_EOF   = 32'hD5D5B57C;
  localparam logic [31:0] PRIM_HOLD  = 32'hD5D5AA7C;
  localparam logic [31:0] PRIM_HOLDA = 32'h9595AA7C;
  localparam logic [31:0] PRIM_R_ERR = 32'h5656B57C;
  localparam logic [31:0] PRIM_R_IP  = 32'h5555B57C;
  localparam logic [31:0] PRIM_R_OK  = 32'h3535B57C;
  localparam logic [31:0] PRIM_R_RDY = 32'h4A4A957C;
  localparam logic [31:0] PRIM_SOF   = 32'h3737B57C;
  localparam logic [31:0] PRIM_SYNC  = 32'hB5B5957C;
  localparam logic [31:0] PRIM_WTRM  = 32'h5858B57C;
  localparam logic [31:0] PRIM_X_RDY = 32'h5757B57C;

  // fis types
  localparam logic [7:0] FIS_REG_H2D      = 8'h27;
  localparam logic [7:0] FIS_REG_D2H      = 8'h34;
  localparam logic [7:0] FIS_DMA_ACTIVATE = 8'h39;
  localparam logic [7:0] FIS_DMA_SETUP    = 8'h41;
  localparam logic [7:0] FIS_DATA         = 8'h46;
  localparam logic [7:0] FIS_PIO_SETUP    = 8'h5F;
  localparam logic [7:0] FIS_SDB          = 8'hA1;

  // host frame status codes
  localparam logic [1:0] STATUS_OK      = 2'b00;
  localparam logic [1:0] STATUS_ERROR   = 2'b01;
  localparam logic [1:0] STATUS_SYNC    = 2'b10;
  localparam logic [1:0] STATUS_ABORTED = 2'b11;

  // register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CAPABILITY   = 12'h004;
  localparam logic [11:0] REG_RATE         = 12'h008;
  localparam logic [11:0] REG_RATE_STATUS  = 12'h00C;
  localparam logic [11:0] REG_RESET_STATUS = 12'h010;
  localparam logic [11:0] REG_CONTROL      = 12'h100;
  localparam logic [11:0] REG_STATUS       = 12'h104;
  localparam logic [11:0] REG_QUOTA        = 12'h108;
  localparam logic [11:0] REG_PAGES        = 12'h10C;
  localparam logic [11:0] REG_RX_GOOD      = 12'h110;
  localparam logic [11:0] REG_RX_CRC_ERROR = 12'h114;
  localparam logic [11:0] REG_TX_GOOD      = 12'h118;
  localparam logic [11:0] REG_TX_ERROR     = 12'h11C;
  localparam logic [11:0] REG_DROPPED      = 12'h120;
  localparam logic [11:0] REG_BAD_TAG      = 12'h124;
  localparam logic [11:0] REG_LOST         = 12'h128;
  localparam logic [11:0] REG_ABANDONED    = 12'h12C;
  localparam logic [11:0] REG_HOLD_SENT    = 12'h130;

  localparam int COUNTER_COUNT = 9;

  function automatic logic [11:0] port_register(int port, logic [11:0] offset);
    return offset + 12'(port * 'h40);
  endfunction

  // failures and checks
  int failures = 0;
  int checks = 0;
  bit finished = 0;

  int verbose = 0;
  int verbose_lane = 0;
  realtime verbose_from = 0.0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %t: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // sata crc and scrambler
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] dword);
    logic [31:0] value = '0;
    value = crc ^ dword;
    for (int i = 0; i < 32; i++)
      value = value[31] ? ((value << 1) ^ 32'h04C11DB7) : (value << 1);
    return value;
  endfunction

  function automatic logic [31:0] crc_of(logic [31:0] dwords[$]);
    logic [31:0] crc = '0;
    crc = 32'h52325032;
    foreach (dwords[i])
      crc = crc_step(crc, dwords[i]);
    return crc;
  endfunction

  // advances the 16-bit register 32 times and returns the mask for one dword
  function automatic logic [31:0] scrambler_step(ref logic [15:0] state);
    logic [31:0] mask = '0;
    logic bit_out = '0;
    mask = '0;
    for (int i = 0; i < 32; i++) begin
      bit_out = state[15];
      mask[i] = bit_out;
      state = {state[14:0], 1'b0} ^ (bit_out ? 16'hA011 : 16'h0000);
    end
    return mask;
  endfunction

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit same_dwords(logic [31:0] first[$], logic [31:0] second[$]);
    if (first.size() != second.size())
      return 0;
    foreach (first[i])
      if (first[i] !== second[i])
        return 0;
    return 1;
  endfunction

  class ssa_random;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = seed == 0 ? 32'h1 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction
  endclass

  function automatic string primitive_name(logic [31:0] dword);
    case (dword)
      PRIM_ALIGN: return "ALIGN";
      PRIM_CONT:  return "CONT";
      PRIM_DMAT:  return "DMAT";
      PRIM_EOF:   return "EOF";
      PRIM_HOLD:  return "HOLD";
      PRIM_HOLDA: return "HOLDA";
      PRIM_R_ERR: return "R_ERR";
      PRIM_R_IP:  return "R_IP";
      PRIM_R_OK:  return "R_OK";
      PRIM_R_RDY: return "R_RDY";
      PRIM_SOF:   return "SOF";
      PRIM_SYNC:  return "SYNC";
      PRIM_WTRM:  return "WTRM";
      PRIM_X_RDY: return "X_RDY";
      default:    return $sformatf("%08h", dword);
    endcase
  endfunction

  class ssa_frame;
    logic [31:0] dwords[$];
    string name;
    int epoch = 0;

    // expectations at the emulator
    bit error = 0;
    bit partial = 0;
    bit overflow = 0;

    // drive-side options
    bit bad_crc = 0;
    int sync_at = -1;
    int decode_error_at = -1;
    int unlock_at = -1;
    int unlock_delay = 0;
    int unlock_length = 12;
    int eof_error_word = -1;
    int hold_at = -1;
    int hold_length = 8;
    bit align_before_eof = 0;
    int gap_before = 0;
    longint not_before = 0;
    bit past_count = 0;

    function logic [7:0] fis_type();
      return dwords.size() ? dwords[0][7:0] : 8'h00;
    endfunction

    // ended by the drive or the phy before eof
    function bit cut_short();
      return sync_at >= 0 || unlock_at >= 0;
    endfunction

    function int cut_point();
      return sync_at >= 0 ? sync_at : unlock_at;
    endfunction

    function ssa_frame copy();
      ssa_frame other;
      other = new;
      other.dwords = dwords;
      other.name = name;
      other.epoch = epoch;
      other.error = error;
      other.partial = partial;
      other.overflow = overflow;
      other.bad_crc = bad_crc;
      other.sync_at = sync_at;
      other.decode_error_at = decode_error_at;
      other.unlock_at = unlock_at;
      other.unlock_delay = unlock_delay;
      other.unlock_length = unlock_length;
      other.eof_error_word = eof_error_word;
      other.hold_at = hold_at;
      other.hold_length = hold_length;
      other.align_before_eof = align_before_eof;
      other.gap_before = gap_before;
      other.not_before = not_before;
      other.past_count = past_count;
      return other;
    endfunction
  endclass

  class ssa_status_expect;
    logic [1:0] status = '0;
    string name;
  endclass

  class ssa_port_state;
    int port = 0;
    int epoch = 0;

    // scoreboard
    ssa_frame drive_tx[$];
    ssa_frame expect_d2h[$];
    ssa_frame host_tx[$];
    ssa_frame expect_h2d[$];
    ssa_status_expect expect_status[$];

    // drive settings
    int run_on = 2;
    int run_on_once = 0;
    bit cont_enable = 1;
    int hold_host_percent = 0;
    int hold_own_percent = 0;
    int long_hold_at = -1;
    int long_hold_length = 0;
    int response_delay = 0;
    bit error_next_host_frame = 0;
    int sync_next_host_frame_at = -1;
    int identify_depth = 32;
    bit command_model = 1;
    bit measure = 0;
    bit align_before_eof = 0;
    int bad_crc_data = 0;
    bit run_on_keeps_crc = 0;
    bit cut_on_link_down = 0;
    int rrdy_delay = 0;
    int rrdy_hold = 0;
    bit late_rrdy_kept = 1;
    int latency_to_drive = 0;
    int latency_from_drive = 0;
    int lock_loss = 0;
    ssa_random data_source;

    // drive results
    longint slot = 0;
    longint first_xrdy_slot = -1;
    longint last_eof_slot = -1;
    longint stalled_slots = 0;
    int frames_sent = 0;
    int frames_good = 0;
    int frames_crc_error = 0;
    int frames_sync_sent = 0;
    int host_frames_good = 0;
    int host_frames_error = 0;
    int host_frames_sync = 0;
    int adapter_holds = 0;
    int adapter_tx_holds = 0;
    int dropped_sent = 0;
    int bad_tags_sent = 0;
    int hold_events = 0;
    int hold_contended = 0;
    int hold_max = 0;
    int hold_max_contended = 0;
    int xrdy_max_wait = 0;
    int wtrm_max_wait = 0;
    int data_sent = 0;
    int frames_cut = 0;
    bit link_active = 0;
    bit busy = 0;
    longint word_index = 0;
    bit second_word = 0;

    // emulator settings and results
    int ready_percent = 100;
    int valid_percent = 100;
    bit d2h_resync = 0;
    bit d2h_abort_allowed = 0;
    bit d2h_open = 0;
    int d2h_frames = 0;
    int d2h_dwords = 0;
    int d2h_errors_seen = 0;
    int d2h_skipped = 0;
    longint d2h_last_time = 0;
    int h2d_frames_accepted = 0;
    int h2d_frames_begun = 0;
    int h2d_stall_at = -1;
    bit h2d_stalled = 0;
    ssa_frame h2d_current;
    bit h2d_current_begun = 0;
    int statuses_seen = 0;

    // host frame statuses across an lclk reset
    bit abort_mode = 0;
    bit abort_grace = 0;
    int abort_target = -1;
    int aborts_seen = 0;
    int statuses_before_reset = 0;
    logic [31:0] queued_tags = '0;
    int accepted_tags[$];
    logic [31:0] received_types[$];

    function new(int index);
      port = index;
      data_source = new(32'h1234_5678 ^ (index * 32'h9E37_79B9));
    endfunction

    function void clear_counts();
      frames_good = 0;
      frames_crc_error = 0;
      host_frames_good = 0;
      host_frames_error = 0;
      host_frames_sync = 0;
      adapter_holds = 0;
      adapter_tx_holds = 0;
      dropped_sent = 0;
      bad_tags_sent = 0;
    endfunction

    function bit quiet();
      return drive_tx.size() == 0 && expect_d2h.size() == 0 && host_tx.size() == 0 &&
             expect_h2d.size() == 0 && expect_status.size() == 0 && !busy;
    endfunction
  endclass

  ssa_port_state ports[PORTS];
  int tag_count = 32;

  function automatic void create_ports();
    for (int p = 0; p < PORTS; p++)
      ports[p] = new(p);
  endfunction

  // Between the tests of a run the models wait on this event and then clear themselves. An event
  // costs nothing meanwhile, where a wait on the handles would be evaluated at every step.
  event ports_dropped;

  task automatic drop_ports();
    for (int p = 0; p < PORTS; p++)
      ports[p] = null;
    -> ports_dropped;
  endtask

  // fis builders
  function automatic ssa_frame make_frame(string name, logic [31:0] dwords[$]);
    ssa_frame frame;
    frame = new;
    frame.name = name;
    frame.dwords = dwords;
    return frame;
  endfunction

  function automatic ssa_frame make_register_h2d(logic [7:0] command, logic [15:0] features,
                                                 logic [15:0] count, logic [47:0] lba);
    logic [31:0] dwords[$];
    dwords.push_back({features[7:0], command, 8'h80, FIS_REG_H2D});
    dwords.push_back({8'h40, lba[23:0]});
    dwords.push_back({features[15:8], lba[47:24]});
    dwords.push_back({16'h0000, count});
    dwords.push_back(32'h0000_0000);
    return make_frame($sformatf("register h2d %02h", command), dwords);
  endfunction

  function automatic ssa_frame make_register_d2h(logic [7:0] status);
    logic [31:0] dwords[$];
    dwords.push_back({8'h00, status, 8'h40, FIS_REG_D2H});
    dwords.push_back(32'h4000_0000);
    dwords.push_back(32'h0000_0000);
    dwords.push_back(32'h0000_0000);
    dwords.push_back(32'h0000_0000);
    return make_frame("register d2h", dwords);
  endfunction

  function automatic ssa_frame make_dma_setup(logic [31:0] buffer_id, bit to_host, int bytes);
    logic [31:0] dwords[$];
    dwords.push_back({16'h0000, 1'b0, 1'b0, to_host, 5'h00, FIS_DMA_SETUP});
    dwords.push_back(buffer_id);
    dwords.push_back(32'h0000_0000);
    dwords.push_back(32'h0000_0000);
    dwords.push_back(32'h0000_0000);
    dwords.push_back(32'(bytes));
    dwords.push_back(32'h0000_0000);
    return make_frame($sformatf("dma setup %0d", buffer_id), dwords);
  endfunction

  function automatic ssa_frame make_dma_activate();
    logic [31:0] dwords[$];
    dwords.push_back({24'h000000, FIS_DMA_ACTIVATE});
    return make_frame("dma activate", dwords);
  endfunction

  function automatic ssa_frame make_sdb(logic [31:0] active);
    logic [31:0] dwords[$];
    dwords.push_back({8'h00, 8'h40, 8'h40, FIS_SDB});
    dwords.push_back(active);
    return make_frame("set device bits", dwords);
  endfunction

  function automatic ssa_frame make_pio_setup(int bytes);
    logic [31:0] dwords[$];
    dwords.push_back({8'h00, 8'h58, 8'h60, FIS_PIO_SETUP});
    dwords.push_back(32'h4000_0000);
    dwords.push_back(32'h0000_0000);
    dwords.push_back({8'h50, 24'h000001});
    dwords.push_back(32'(bytes));
    return make_frame("pio setup", dwords);
  endfunction

  function automatic ssa_frame make_data(int payload_dwords, ssa_random source);
    logic [31:0] dwords[$];
    dwords.push_back({24'h000000, FIS_DATA});
    for (int i = 0; i < payload_dwords; i++)
      dwords.push_back(source.next());
    return make_frame($sformatf("data %0d", payload_dwords), dwords);
  endfunction

  // host commands: queued (60h, 61h) or not, by the command byte of a register h2d with the C bit
  function automatic bit is_command(ssa_frame frame);
    return frame.fis_type() == FIS_REG_H2D && frame.dwords[0][15];
  endfunction

  function automatic bit is_queued_command(ssa_frame frame);
    return is_command(frame) && (frame.dwords[0][23:16] == 8'h60 || frame.dwords[0][23:16] == 8'h61);
  endfunction

  function automatic int queued_tag(ssa_frame frame);
    return is_queued_command(frame) ? int'(frame.dwords[3][7:3]) : -1;
  endfunction

  // identify data: word 75 carries the drive's queue depth less one
  function automatic ssa_frame make_identify_data(int depth, ssa_random source);
    ssa_frame frame;
    logic [7:0] sum = '0;
    frame = make_data(128, source);
    frame.name = "identify data";
    frame.dwords[38][31:16] = {11'h2C5, 5'(depth - 1)};
    frame.dwords[128][31:16] = {8'h00, 8'hA5};
    sum = 0;
    for (int i = 1; i <= 128; i++)
      sum += frame.dwords[i][7:0] + frame.dwords[i][15:8] + frame.dwords[i][23:16] + frame.dwords[i][31:24];
    frame.dwords[128][31:24] = 8'(-sum);
    return frame;
  endfunction

  function automatic ssa_frame rewrite_identify(ssa_frame original);
    ssa_frame frame;
    logic [4:0] depth = '0;
    logic [7:0] sum = '0;
    frame = original.copy();
    depth = frame.dwords[38][20:16];
    if (int'(depth) > tag_count - 1)
      depth = 5'(tag_count - 1);
    frame.dwords[38][20:16] = depth;
    frame.dwords[128][31:24] = 8'h00;
    sum = 0;
    for (int i = 1; i <= 128; i++)
      sum += frame.dwords[i][7:0] + frame.dwords[i][15:8] + frame.dwords[i][23:16] + frame.dwords[i][31:24];
    frame.dwords[128][31:24] = 8'(-sum);
    return frame;
  endfunction

endpackage
