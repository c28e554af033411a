`timescale 1ns/1ps

module ssa_tb;

  import ssa_tb_pkg::*;

  // clocks
  real period_ns = 6.666;
  logic pclk_g2 = 0;
  logic pclk_g1 = 0;
  logic emu_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic drive_clock = 0;
  bit drive_gen2 = 0;
  bit drive_on_gen2 = 0;
  longint pclk_g2_edges = 0;

  // resets and test
  logic lclk_reset_n = 0;
  logic emu_reset_n = 0;
  logic hresetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // phy lanes
  logic [15:0] phy_rx_data [PORTS];
  logic [1:0]  phy_rx_k [PORTS];
  logic [3:0]  phy_rx_status [PORTS];
  logic [15:0] phy_tx_data [PORTS];
  logic [1:0]  phy_tx_k [PORTS];
  logic [2:0]  phy_tx_control [PORTS];

  // emulator streams
  logic [31:0] fis_h2d_data [PORTS];
  logic        fis_h2d_valid [PORTS];
  logic        fis_h2d_last [PORTS];
  logic        fis_h2d_ready [PORTS];
  logic [1:0]  fis_h2d_status [PORTS];
  logic        fis_h2d_status_valid [PORTS];
  logic [31:0] fis_d2h_data [PORTS];
  logic        fis_d2h_valid [PORTS];
  logic        fis_d2h_last [PORTS];
  logic        fis_d2h_error [PORTS];
  logic        fis_d2h_ready [PORTS];

  // ahb
  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [2:0]  ahb_burst;
  logic [3:0]  ahb_prot;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;

  assign ahb_ready = ahb_readyout;

  harleston_ssa dut (
    .pclk_g2                (pclk_g2),
    .pclk_g1                (pclk_g1),
    .emu_clk                (emu_clk),
    .hclk                   (hclk),
    .scan_clk               (scan_clk),
    .lclk_reset_n           (lclk_reset_n),
    .emu_reset_n            (emu_reset_n),
    .hresetn                (hresetn),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .phy_rx_data_0          (phy_rx_data[0]),
    .phy_rx_k_0             (phy_rx_k[0]),
    .phy_rx_status_0        (phy_rx_status[0]),
    .phy_tx_data_0          (phy_tx_data[0]),
    .phy_tx_k_0             (phy_tx_k[0]),
    .phy_tx_control_0       (phy_tx_control[0]),
    .phy_rx_data_1          (phy_rx_data[1]),
    .phy_rx_k_1             (phy_rx_k[1]),
    .phy_rx_status_1        (phy_rx_status[1]),
    .phy_tx_data_1          (phy_tx_data[1]),
    .phy_tx_k_1             (phy_tx_k[1]),
    .phy_tx_control_1       (phy_tx_control[1]),
    .phy_rx_data_2          (phy_rx_data[2]),
    .phy_rx_k_2             (phy_rx_k[2]),
    .phy_rx_status_2        (phy_rx_status[2]),
    .phy_tx_data_2          (phy_tx_data[2]),
    .phy_tx_k_2             (phy_tx_k[2]),
    .phy_tx_control_2       (phy_tx_control[2]),
    .phy_rx_data_3          (phy_rx_data[3]),
    .phy_rx_k_3             (phy_rx_k[3]),
    .phy_rx_status_3        (phy_rx_status[3]),
    .phy_tx_data_3          (phy_tx_data[3]),
    .phy_tx_k_3             (phy_tx_k[3]),
    .phy_tx_control_3       (phy_tx_control[3]),
    .fis_h2d_data_0         (fis_h2d_data[0]),
    .fis_h2d_valid_0        (fis_h2d_valid[0]),
    .fis_h2d_last_0         (fis_h2d_last[0]),
    .fis_h2d_ready_0        (fis_h2d_ready[0]),
    .fis_h2d_status_0       (fis_h2d_status[0]),
    .fis_h2d_status_valid_0 (fis_h2d_status_valid[0]),
    .fis_d2h_data_0         (fis_d2h_data[0]),
    .fis_d2h_valid_0        (fis_d2h_valid[0]),
    .fis_d2h_last_0         (fis_d2h_last[0]),
    .fis_d2h_error_0        (fis_d2h_error[0]),
    .fis_d2h_ready_0        (fis_d2h_ready[0]),
    .fis_h2d_data_1         (fis_h2d_data[1]),
    .fis_h2d_valid_1        (fis_h2d_valid[1]),
    .fis_h2d_last_1         (fis_h2d_last[1]),
    .fis_h2d_ready_1        (fis_h2d_ready[1]),
    .fis_h2d_status_1       (fis_h2d_status[1]),
    .fis_h2d_status_valid_1 (fis_h2d_status_valid[1]),
    .fis_d2h_data_1         (fis_d2h_data[1]),
    .fis_d2h_valid_1        (fis_d2h_valid[1]),
    .fis_d2h_last_1         (fis_d2h_last[1]),
    .fis_d2h_error_1        (fis_d2h_error[1]),
    .fis_d2h_ready_1        (fis_d2h_ready[1]),
    .fis_h2d_data_2         (fis_h2d_data[2]),
    .fis_h2d_valid_2        (fis_h2d_valid[2]),
    .fis_h2d_last_2         (fis_h2d_last[2]),
    .fis_h2d_ready_2        (fis_h2d_ready[2]),
    .fis_h2d_status_2       (fis_h2d_status[2]),
    .fis_h2d_status_valid_2 (fis_h2d_status_valid[2]),
    .fis_d2h_data_2         (fis_d2h_data[2]),
    .fis_d2h_valid_2        (fis_d2h_valid[2]),
    .fis_d2h_last_2         (fis_d2h_last[2]),
    .fis_d2h_error_2        (fis_d2h_error[2]),
    .fis_d2h_ready_2        (fis_d2h_ready[2]),
    .fis_h2d_data_3         (fis_h2d_data[3]),
    .fis_h2d_valid_3        (fis_h2d_valid[3]),
    .fis_h2d_last_3         (fis_h2d_last[3]),
    .fis_h2d_ready_3        (fis_h2d_ready[3]),
    .fis_h2d_status_3       (fis_h2d_status[3]),
    .fis_h2d_status_valid_3 (fis_h2d_status_valid[3]),
    .fis_d2h_data_3         (fis_d2h_data[3]),
    .fis_d2h_valid_3        (fis_d2h_valid[3]),
    .fis_d2h_last_3         (fis_d2h_last[3]),
    .fis_d2h_error_3        (fis_d2h_error[3]),
    .fis_d2h_ready_3        (fis_d2h_ready[3]),
    .ahb_sel                (ahb_sel),
    .ahb_addr               (ahb_addr),
    .ahb_trans              (ahb_trans),
    .ahb_write              (ahb_write),
    .ahb_size               (ahb_size),
    .ahb_burst              (ahb_burst),
    .ahb_prot               (ahb_prot),
    .ahb_wdata              (ahb_wdata),
    .ahb_ready              (ahb_ready),
    .ahb_rdata              (ahb_rdata),
    .ahb_readyout           (ahb_readyout),
    .ahb_resp               (ahb_resp)
  );

  // models
  for (genvar n = 0; n < PORTS; n++) begin : g_port
    ssa_tb_drive #(.LANE(n)) u_drive (
      .clock      (drive_clock),
      .tx_data    (phy_tx_data[n]),
      .tx_k       (phy_tx_k[n]),
      .tx_control (phy_tx_control[n]),
      .rx_data    (phy_rx_data[n]),
      .rx_k       (phy_rx_k[n]),
      .rx_status  (phy_rx_status[n])
    );

    ssa_tb_emulator #(.PORT(n)) u_emulator (
      .clock        (emu_clk),
      .reset_n      (emu_reset_n),
      .h2d_data     (fis_h2d_data[n]),
      .h2d_valid    (fis_h2d_valid[n]),
      .h2d_last     (fis_h2d_last[n]),
      .h2d_ready    (fis_h2d_ready[n]),
      .status       (fis_h2d_status[n]),
      .status_valid (fis_h2d_status_valid[n]),
      .d2h_data     (fis_d2h_data[n]),
      .d2h_valid    (fis_d2h_valid[n]),
      .d2h_last     (fis_d2h_last[n]),
      .d2h_error    (fis_d2h_error[n]),
      .d2h_ready    (fis_d2h_ready[n])
    );
  end

  ssa_tb_ahb u_ahb (
    .clock    (hclk),
    .reset_n  (hresetn),
    .sel      (ahb_sel),
    .addr     (ahb_addr),
    .trans    (ahb_trans),
    .write    (ahb_write),
    .size     (ahb_size),
    .burst    (ahb_burst),
    .prot     (ahb_prot),
    .wdata    (ahb_wdata),
    .rdata    (ahb_rdata),
    .readyout (ahb_readyout),
    .resp     (ahb_resp)
  );

  // Every clock starts at clock_origin as at time zero. Moving the origin ahead stops each clock
  // at its next low phase and starts it again from there, so each test of a run sees the phases
  // that it sees alone, with no clock pulse cut short.
  realtime clock_origin = 0.0;

  // phy clocks from one half-period tick, so the drive clock only changes over while both are low
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(clock_origin + 2.0 - $realtime);
      do
        for (int phase = 0; phase < 4; phase++) begin
          if (phase == 0)
            drive_on_gen2 = drive_gen2;
          pclk_g2 = phase % 2 == 0;
          pclk_g1 = phase < 2;
          drive_clock = drive_on_gen2 ? pclk_g2 : pclk_g1;
          if (phase % 2 == 0)
            pclk_g2_edges++;
          #(period_ns / 2.0);
        end
      while (clock_origin < $realtime);
    end
  end

  // emu_stop holds emu_clk low, so that only scan_clk can clock the emulator side
  bit emu_stop = 0;

  initial
    forever begin
      #(clock_origin + 1.7 - $realtime);
      do
        #10 emu_clk = emu_stop ? 1'b0 : ~emu_clk;
      while (emu_clk || clock_origin < $realtime);
    end

  // in test_mode the AHB side runs on scan_clk, so the bus model follows scan_clk there
  bit hclk_from_scan = 0;

  initial
    forever begin
      #(clock_origin + 0.9 - $realtime);
      do
        #5 if (!hclk_from_scan) hclk = ~hclk;
      while (hclk || clock_origin < $realtime);
    end

  always @(scan_clk)
    if (hclk_from_scan)
      hclk = scan_clk;

  initial
    forever begin
      #(clock_origin + 3.1 - $realtime);
      do
        #10 scan_clk = ~scan_clk;
      while (scan_clk || clock_origin < $realtime);
    end

  // Shortest spacing of tx word changes, which bounds lclk's pulses from below. The lclk reset
  // clears the port registers at once, so a change in reset is no lclk pulse.
  realtime last_change [PORTS];
  realtime shortest_change = 1.0e9;
  bit change_watch = 0;

  for (genvar n = 0; n < PORTS; n++) begin : g_watch
    always @(phy_tx_data[n] or phy_tx_k[n]) begin
      if (change_watch && lclk_reset_n === 1'b1 && last_change[n] > 0.0) begin
        if ($realtime - last_change[n] < shortest_change)
          shortest_change = $realtime - last_change[n];
        if ($realtime - last_change[n] < 0.99 * period_ns)
          fail($sformatf("lane %0d: tx word changed %.3f ns after the last change", n,
                         $realtime - last_change[n]));
      end
      last_change[n] = $realtime;
    end
  end

  // no transfer while the lclk side is in reset
  int lclk_reset_cycles = 0;
  int emu_reset_cycles = 0;

  // D2h beats while the lclk side is in reset: the beat already offered, then one closing beat.
  // The emulator half learns of the reset through a two-flop synchronizer, so up to two entries
  // already in it may still be loaded behind the offered beat.
  bit lclk_reset_watch = 0;
  bit port_frame_open [PORTS];
  bit reset_offered [PORTS];
  logic [33:0] reset_offered_beat [PORTS];
  int reset_beats [PORTS];
  int reset_closing [PORTS];
  int reset_stream [PORTS];

  always @(posedge emu_clk) begin
    lclk_reset_cycles = lclk_reset_n ? 0 : lclk_reset_cycles + 1;
    emu_reset_cycles = emu_reset_n ? 0 : emu_reset_cycles + 1;
    for (int p = 0; p < PORTS; p++) begin
      if (lclk_reset_cycles > 4 && fis_h2d_ready[p] === 1'b1)
        fail($sformatf("port %0d: fis_h2d_ready high while the lclk side is in reset", p));
      if (fis_d2h_valid[p] === 1'b1 && fis_d2h_ready[p] === 1'b1) begin
        if (lclk_reset_watch)
          reset_d2h_beat(p);
        port_frame_open[p] = !fis_d2h_last[p];
      end
      if (emu_reset_cycles > 3 && (fis_h2d_ready[p] === 1'b1 || fis_d2h_valid[p] === 1'b1 ||
                                   fis_h2d_status_valid[p] === 1'b1))
        fail($sformatf("port %0d: emulator port active while the emulator side is in reset", p));
      if (emu_reset_n && $isunknown({fis_h2d_ready[p], fis_d2h_valid[p], fis_h2d_status_valid[p]}))
        fail($sformatf("port %0d: unknown stream control output", p));
    end
  end

  function automatic void reset_d2h_beat(int p);
    logic [33:0] beat;
    beat = {fis_d2h_error[p], fis_d2h_last[p], fis_d2h_data[p]};
    if (reset_offered[p] && reset_beats[p] == 0 && beat === reset_offered_beat[p]) begin
      reset_beats[p]++;
    end else if (port_frame_open[p] && reset_closing[p] == 0 && beat === {2'b11, 32'h0}) begin
      reset_closing[p]++;
      reset_beats[p]++;
    end else if (reset_closing[p] == 0 && reset_stream[p] < 2) begin
      reset_stream[p]++;
      reset_beats[p]++;
    end else begin
      fail($sformatf("port %0d: d2h beat %0d in emu_clk cycle %0d of the lclk reset: data %08h last %b error %b; expected %s",
                     p, reset_beats[p] + 1, lclk_reset_cycles, beat[31:0], beat[32], beat[33],
                     reset_offered[p] && reset_beats[p] == 0 ? $sformatf("the beat offered at the reset (%08h last %b error %b)",
                         reset_offered_beat[p][31:0], reset_offered_beat[p][32], reset_offered_beat[p][33]) :
                     port_frame_open[p] && reset_closing[p] == 0 ? "the closing beat (data 0, last 1, error 1)" :
                     "no beat"));
      reset_beats[p]++;
    end
  endfunction

  // ahb access
  int last_wait_cycles = 0;

  task automatic ahb_access(input bit is_write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit error);
    bit completed;
    @(negedge hclk);
    u_ahb.access(is_write, address, value, data, error, completed);
    last_wait_cycles = u_ahb.wait_cycles;
    if (!completed)
      fail($sformatf("ahb %03h: transfer cut short", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("ahb read %03h: ERROR response", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    ahb_access(1, address, value, data, error);
    if (error)
      fail($sformatf("ahb write %03h = %08h: ERROR response", address, value));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) == value, $sformatf("%s (%03h) reads %08h, expected %08h under mask %08h",
                                            name, address, data, value, mask));
  endtask

  task automatic reg_write_error(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    ahb_access(1, address, value, data, error);
    check(error, $sformatf("ahb write %03h = %08h: OKAY, expected ERROR", address, value));
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int tries, input string name);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_read(address, data);
      if ((data & mask) == value)
        return;
      repeat (20) @(posedge hclk);
    end
    fail($sformatf("%s: %03h still reads %08h, waiting for %08h under mask %08h", name, address, data,
                   value, mask));
  endtask

  // start-up
  task automatic set_drive_rate(bit gen2);
    drive_gen2 = gen2;
    repeat (4) @(posedge pclk_g1);
  endtask

  task automatic start_links(bit gen2);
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
    switch_rate(gen2);
    for (int p = 0; p < PORTS; p++)
      reg_write(port_register(p, REG_CONTROL), 32'h1);
    for (int p = 0; p < PORTS; p++)
      poll(port_register(p, REG_STATUS), 32'h100, 32'h100, 100, $sformatf("port %0d link_up", p));
  endtask

  task automatic switch_rate(bit gen2);
    reg_write(REG_RATE, {31'h0, gen2});
    poll(REG_RATE_STATUS, 32'h3, gen2 ? 32'h1 : 32'h2, 50, "rate switch");
    set_drive_rate(gen2);
    reg_expect(REG_RATE, 32'h1, {31'h0, gen2}, "RATE");
  endtask

  task automatic power_on();
    logic [31:0] capability;
    lclk_reset_n = 0;
    emu_reset_n = 0;
    hresetn = 0;
    create_ports();
    repeat (10) @(posedge emu_clk);
    @(negedge hclk);
    hresetn = 1;
    #3.3 lclk_reset_n = 1;
    #5.1 emu_reset_n = 1;
    repeat (10) @(posedge emu_clk);
    change_watch = 1;
    reg_read(REG_CAPABILITY, capability);
    tag_count = int'(capability[5:0]);
    check(tag_count >= 8 && tag_count <= 32, $sformatf("CAPABILITY reports %0d tags", tag_count));
  endtask

  // host commands
  function automatic void host_send(int p, ssa_frame frame);
    ports[p].host_tx.push_back(frame);
  endfunction

  function automatic void read_fpdma(int p, int tag, int sectors);
    check(tag < tag_count, $sformatf("port %0d: queued read on tag %0d, TAG_COUNT is %0d", p, tag, tag_count));
    host_send(p, make_register_h2d(8'h60, 16'(sectors), {8'h00, 5'(tag), 3'b000}, 48'h1000 * (tag + 1)));
  endfunction

  function automatic void write_fpdma(int p, int tag, int sectors);
    check(tag < tag_count, $sformatf("port %0d: queued write on tag %0d, TAG_COUNT is %0d", p, tag, tag_count));
    host_send(p, make_register_h2d(8'h61, 16'(sectors), {8'h00, 5'(tag), 3'b000}, 48'h2000 * (tag + 1)));
  endfunction

  function automatic void read_dma(int p, int sectors);
    host_send(p, make_register_h2d(8'hC8, 16'h0, 16'(sectors), 48'h0300));
  endfunction

  function automatic void write_dma(int p, int sectors);
    host_send(p, make_register_h2d(8'hCA, 16'h0, 16'(sectors), 48'h0400));
  endfunction

  function automatic void identify(int p);
    host_send(p, make_register_h2d(8'hEC, 16'h0, 16'h0, 48'h0));
  endfunction

  function automatic void host_data(int p, int bytes);
    ssa_random source;
    source = new(32'hD00D_0000 + 32'(p * 4099 + ports[p].host_tx.size() + ports[p].h2d_frames_accepted * 31));
    host_send(p, make_data(bytes / 4, source));
  endfunction

  // waits
  task automatic wait_for_type(int p, logic [7:0] fis_type, int limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    forever begin
      while (ports[p].received_types.size()) begin
        if (ports[p].received_types.pop_front()[7:0] == fis_type)
          return;
      end
      if ($realtime > limit) begin
        fail($sformatf("port %0d: no FIS of type %02h within %0d us", p, fis_type, limit_us));
        return;
      end
      @(posedge emu_clk);
    end
  endtask

  function automatic bit all_quiet();
    for (int p = 0; p < PORTS; p++)
      if (!ports[p].quiet() || ports[p].d2h_open)
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit_us);
    realtime limit;
    int calm;
    limit = $realtime + limit_us * 1000.0;
    calm = 0;
    while (calm < 100) begin
      @(posedge emu_clk);
      calm = all_quiet() ? calm + 1 : 0;
      if ($realtime > limit) begin
        for (int p = 0; p < PORTS; p++)
          if (!ports[p].quiet() || ports[p].d2h_open)
            fail($sformatf("port %0d not quiet after %0d us: drive queue %0d, d2h expected %0d, host queue %0d, h2d expected %0d, statuses expected %0d, drive busy %0d",
                           p, limit_us, ports[p].drive_tx.size(), ports[p].expect_d2h.size(),
                           ports[p].host_tx.size(), ports[p].expect_h2d.size(),
                           ports[p].expect_status.size(), ports[p].busy));
        return;
      end
    end
  endtask

  // counters against what the models saw
  task automatic check_counters(int p);
    reg_expect(port_register(p, REG_RX_GOOD), 32'hFFFF, 32'(ports[p].frames_good & 16'hFFFF), $sformatf("RX_GOOD_%0d", p));
    reg_expect(port_register(p, REG_RX_CRC_ERROR), 32'hFFFF, 32'(ports[p].frames_crc_error), $sformatf("RX_CRC_ERROR_%0d", p));
    reg_expect(port_register(p, REG_TX_GOOD), 32'hFFFF, 32'(ports[p].host_frames_good), $sformatf("TX_GOOD_%0d", p));
    reg_expect(port_register(p, REG_TX_ERROR), 32'hFFFF,
               32'(ports[p].host_frames_error + ports[p].host_frames_sync), $sformatf("TX_ERROR_%0d", p));
    reg_expect(port_register(p, REG_DROPPED), 32'hFFFF, 32'(ports[p].dropped_sent), $sformatf("DROPPED_%0d", p));
    reg_expect(port_register(p, REG_BAD_TAG), 32'hFFFF, 32'(ports[p].bad_tags_sent), $sformatf("BAD_TAG_%0d", p));
    reg_expect(port_register(p, REG_PAGES), 32'h3F, 32'h1, $sformatf("PAGES_%0d when idle (the spare page)", p));
  endtask

  task automatic check_hold_counter(int p);
    logic [31:0] data;
    reg_read(port_register(p, REG_HOLD_SENT), data);
    check(data[15:0] == 16'(ports[p].adapter_holds) ||
          data[15:0] == 16'(ports[p].adapter_holds + ports[p].adapter_tx_holds),
          $sformatf("HOLD_SENT_%0d reads %0d, the drive saw %0d holds while sending and %0d while receiving",
                    p, data[15:0], ports[p].adapter_holds, ports[p].adapter_tx_holds));
  endtask

  task automatic finish_checks();
    wait_quiet(200);
    for (int p = 0; p < PORTS; p++)
      check_counters(p);
  endtask

  function automatic int line_rate(int p);
    longint slots;
    slots = ports[p].last_eof_slot - ports[p].first_xrdy_slot + 1;
    if (ports[p].first_xrdy_slot < 0 || ports[p].last_eof_slot < 0 || slots <= 0)
      return 0;
    return int'((100 * (slots - ports[p].stalled_slots)) / slots);
  endfunction

  task automatic report_line_rate(string name, output int lowest);
    longint slots;
    lowest = 100;
    for (int p = 0; p < PORTS; p++) begin
      slots = ports[p].last_eof_slot - ports[p].first_xrdy_slot + 1;
      $display("%s port %0d: %0d slots, %0d stalled, %0d adapter holds, longest R_RDY wait %0d lclk, rate %0d%%",
               name, p, slots, ports[p].stalled_slots, ports[p].adapter_holds, ports[p].xrdy_max_wait, line_rate(p));
      if (line_rate(p) < lowest)
        lowest = line_rate(p);
    end
  endtask

  // workload
  task automatic test_workload();
    int lowest;
    start_links(1);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].measure = 1;
      read_fpdma(p, 2 * p + 1, 32);
    end
    wait_quiet(400);
    report_line_rate("workload", lowest);
    $display("FIGURE rx_line_rate_pct %0d", lowest);
    check(lowest == 100, $sformatf("rx_line_rate_pct is %0d, expected 100", lowest));
    for (int p = 0; p < PORTS; p++) begin
      check(ports[p].frames_good == 5, $sformatf("port %0d: %0d drive frames acknowledged, expected 5", p,
                                                 ports[p].frames_good));
      check_hold_counter(p);
    end
    finish_checks();
  endtask

  // gen1
  task automatic test_gen1();
    int lowest;
    start_links(0);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].measure = 1;
      ports[p].align_before_eof = 1;
      read_fpdma(p, p + 4, 64);
      read_dma(p, 1);
    end
    wait_quiet(900);
    report_line_rate("gen1", lowest);
    $display("gen1 sustained line rate %0d%%", lowest);
    check(lowest == 100, $sformatf("gen1 line rate is %0d%%, expected 100", lowest));
    finish_checks();
  endtask

  // overrun
  task automatic test_overrun();
    int lowest;
    start_links(1);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].measure = 1;
      ports[p].run_on = 18;
      read_fpdma(p, tag_count - 1 - p, 64);
    end
    wait_quiet(900);
    report_line_rate("overrun", lowest);
    for (int p = 0; p < PORTS; p++) begin
      check(ports[p].adapter_holds > 0, $sformatf("port %0d: no HOLD past the burst bound", p));
      check(ports[p].frames_good == 7, $sformatf("port %0d: %0d drive frames acknowledged, expected 7", p,
                                                 ports[p].frames_good));
      check_hold_counter(p);
      ports[p].measure = 0;
    end

    // run-on past the limit with replay stopped ends the frame with a bad crc
    ports[2].ready_percent = 0;
    ports[2].run_on_once = 40;
    read_fpdma(2, 3, 16);
    for (int i = 0; i < 2000 && ports[2].run_on_once > 0; i++)
      @(posedge emu_clk);
    check(ports[2].run_on_once == 0, "port 2: no HOLD with replay stopped");
    repeat (500) @(posedge emu_clk);
    ports[2].ready_percent = 100;
    wait_quiet(400);
    check(ports[2].frames_crc_error == 1, $sformatf("port 2: %0d frames answered R_ERR after the long run-on, expected 1",
                                                    ports[2].frames_crc_error));

    // A long non-Data frame meets a dword store that replay cannot empty, so the router holds it
    // while the receive FIFO is full of run-on. Each dword that the emulator then takes frees one
    // store entry, and the drive must stay held until the FIFO is below its threshold.
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] long_dwords[$];
      ports[p].ready_percent = 0;
      for (int i = 0; i < 3; i++)
        ports[p].drive_tx.push_back(make_frame("vendor fis", {32'h0000_005B, 32'(i), 32'h2, 32'h3, 32'h4, 32'h5, 32'h6}));
      long_dwords.push_back(32'h0000_005A);
      for (int i = 1; i < 200; i++)
        long_dwords.push_back(32'(i));
      ports[p].drive_tx.push_back(make_frame("long frame", long_dwords));
      ports[p].drive_tx.push_back(make_sdb(32'h0));
    end
    repeat (1500) @(posedge emu_clk);
    for (int p = 0; p < PORTS; p++)
      ports[p].ready_percent = 5;
    repeat (1000) @(posedge emu_clk);
    for (int p = 0; p < PORTS; p++)
      ports[p].ready_percent = 100;
    wait_quiet(200);
    for (int p = 0; p < PORTS; p++)
      check(ports[p].dropped_sent == 1, $sformatf("port %0d: the long frame behind the full order queue was not acknowledged", p));
    finish_checks();
  endtask

  // hold bound
  task automatic test_hold();
    int worst;
    int contended;
    int worst_contended;
    start_links(1);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].hold_host_percent = 100;
      ports[p].hold_own_percent = 100;
      ports[p].valid_percent = 95;
      read_fpdma(p, p, 16);
      write_dma(p, 16);
    end
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int q = p;
        begin
          wait_for_type(q, FIS_DMA_ACTIVATE, 300);
          host_data(q, 8192);
        end
      join_none
    end
    wait_quiet(600);
    worst = 0;
    contended = 0;
    worst_contended = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("hold port %0d: %0d uncontended events, longest %0d lclk; %0d contended, longest %0d lclk",
               p, ports[p].hold_events, ports[p].hold_max, ports[p].hold_contended, ports[p].hold_max_contended);
      check(ports[p].hold_events >= 4, $sformatf("port %0d: only %0d uncontended HOLD events", p, ports[p].hold_events));
      if (ports[p].hold_max > worst)
        worst = ports[p].hold_max;
      contended += ports[p].hold_contended;
      if (ports[p].hold_max_contended > worst_contended)
        worst_contended = ports[p].hold_max_contended;
    end
    $display("FIGURE hold_response_lclk %0d", worst);
    $display("hold: %0d contended events, longest %0d lclk", contended, worst_contended);
    check(worst <= 10, $sformatf("HOLD to HOLDA took %0d lclk, bound 10", worst));
    finish_checks();
  endtask

  // ncq order, identify and tags
  task automatic test_ncq();
    ssa_random seed;
    bit bad_tag_case;
    start_links(1);
    page_reuse();

    // interleaved tags with replay lagging
    ports[0].ready_percent = 25;
    seed = new(32'hA1A1_0001);
    begin
      ssa_frame sequence_frames[$];
      sequence_frames.push_back(make_dma_setup(32'd3, 1, 4 * 700));
      sequence_frames.push_back(make_data(700, seed));
      sequence_frames.push_back(make_dma_setup(32'd5, 1, 4 * 1000));
      sequence_frames.push_back(make_data(1000, seed));
      sequence_frames.push_back(make_dma_setup(32'd3, 1, 4 * 300));
      sequence_frames.push_back(make_data(300, seed));
      sequence_frames.push_back(make_dma_setup(32'd5, 1, 4 * 200));
      sequence_frames.push_back(make_data(200, seed));
      sequence_frames.push_back(make_sdb(32'h28));
      foreach (sequence_frames[i])
        ports[0].drive_tx.push_back(sequence_frames[i]);
    end

    // a second data FIS for a tag whose single page is being replayed
    for (int i = 0; i < 12; i++) begin
      ports[1].drive_tx.push_back(make_dma_setup(32'd5, 1, 4 * (2 * (100 + 3 * i))));
      ports[1].drive_tx.push_back(make_data(100 + 3 * i, seed));
      ports[1].drive_tx.push_back(make_data(100 + 3 * i, seed));
    end

    // identify at full and at small depth
    identify(2);
    wait_for_type(2, FIS_DATA, 200);
    ports[2].identify_depth = 4;
    identify(2);
    read_fpdma(2, 7, 4);

    // tag beyond the context file
    // at TAG_COUNT 32 every 5-bit tag names a context, and no such DMA Setup can be sent
    bad_tag_case = tag_count < 32;
    if (bad_tag_case) begin
      ports[3].drive_tx.push_back(make_dma_setup(32'(tag_count), 1, 512));
      ports[3].drive_tx.push_back(make_sdb(32'h0));
    end else begin
      $display("NOT APPLICABLE ncq: DMA Setup with a tag beyond the context file, TAG_COUNT %0d covers every 5-bit tag",
               tag_count);
    end
    read_dma(3, 2);
    read_fpdma(3, tag_count - 1, 2);

    wait_quiet(500);

    // reuse of a tag after its chain emptied
    ports[0].ready_percent = 100;
    ports[0].drive_tx.push_back(make_dma_setup(32'd3, 1, 4 * 400));
    ports[0].drive_tx.push_back(make_data(400, seed));
    ports[0].drive_tx.push_back(make_sdb(32'h8));

    // two data FISes of one tag in one page, and across a page boundary
    push_data_pair(1, 4, 40, 30);
    push_data_pair(1, 6, 100, 60);
    push_data_pair(3, 5, 41, 30);
    push_data_pair(3, 6, 41, 90);

    // data past the transfer count
    begin
      ssa_frame past;
      ports[2].drive_tx.push_back(make_dma_setup(32'd5, 1, 4 * 64));
      past = make_data(100, seed);
      past.past_count = 1;
      ports[2].drive_tx.push_back(past);
      ports[2].drive_tx.push_back(make_dma_setup(32'd6, 1, 4 * 60));
      ports[2].drive_tx.push_back(make_data(40, seed));
      past = make_data(40, seed);
      past.past_count = 1;
      ports[2].drive_tx.push_back(past);
    end

    // pio setup with a short count, then a data fis past it
    for (int p = 0; p < PORTS; p++) begin
      ssa_frame past;
      ports[p].drive_tx.push_back(make_pio_setup(4 * (20 + p)));
      ports[p].drive_tx.push_back(make_data(20 + p, seed));
      ports[p].drive_tx.push_back(make_pio_setup(4 * (12 + 3 * p)));
      past = make_data(30 + 5 * p, seed);
      past.past_count = 1;
      ports[p].drive_tx.push_back(past);
    end
    wait_quiet(200);
    check(ports[3].bad_tags_sent == int'(bad_tag_case),
          $sformatf("port 3: %0d out-of-range DMA Setups acknowledged, expected %0d", ports[3].bad_tags_sent,
                    int'(bad_tag_case)));
    for (int p = 1; p < PORTS; p++)
      reg_expect(port_register(p, REG_PAGES), 32'h3F, 32'h1, $sformatf("PAGES_%0d after the packed FISes", p));

    // tag reused after the tail free emptied its chain
    push_data_pair(1, 4, 50, 20);
    wait_quiet(100);

    // short FISes after one of odd length, first in a new chain, then packed at an odd offset
    for (int p = 0; p < PORTS; p++)
      push_data_pair(p, 5, 41, 2);
    wait_quiet(100);
    short_packed_pairs();

    // append meeting the tail free, one lclk step at a time over four ports
    fork
      tail_free_sweep(0, 0, 119, 4);
      tail_free_sweep(1, 1, 119, 4);
      tail_free_sweep(2, 2, 119, 4);
      tail_free_sweep(3, 3, 119, 4);
    join
    finish_checks();
  endtask

  // Freed pages reused by the same port. Ports 0, 2 and 3 hold twelve pages each with replay
  // stopped, which leaves port 1 the rest of its own bank and the two top banks. Tag 2 of port 1
  // fills seven pages and is replayed, so its chain is empty with its old tail page in a top bank.
  // Tag 3 then takes the same pages and one more, so that old tail lies inside its chain, and tag
  // 2 restarts. An append to an empty chain must leave the old tail's link alone, or tag 3's
  // replay would follow it into tag 2's new page.
  task automatic page_reuse();
    logic [31:0] pages;
    realtime limit;
    for (int p = 0; p < PORTS; p++) begin
      if (p != 1) begin
        ports[p].ready_percent = 0;
        ports[p].drive_tx.push_back(make_dma_setup(32'd4, 1, 4 * 1600));
        ports[p].drive_tx.push_back(make_data(1600, ports[p].data_source));
      end
    end
    limit = $realtime + 100000.0;
    while (!(ports[0].adapter_holds > 0 && ports[2].adapter_holds > 0 && ports[3].adapter_holds > 0) &&
           $realtime < limit)
      @(posedge emu_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (p != 1) begin
        reg_read(port_register(p, REG_PAGES), pages);
        check(pages[5:0] == 6'd12, $sformatf("port %0d: PAGES reads %0d at its quota, expected 12", p, pages[5:0]));
      end
    end

    ports[1].ready_percent = 0;
    ports[1].drive_tx.push_back(make_dma_setup(32'd2, 1, 4 * 896));
    ports[1].drive_tx.push_back(make_data(896, ports[1].data_source));
    while (ports[1].frames_good < 2 && $realtime < limit)
      @(posedge emu_clk);
    ports[1].ready_percent = 100;
    while ((ports[1].expect_d2h.size() || ports[1].d2h_open) && $realtime < limit)
      @(posedge emu_clk);
    repeat (20) @(posedge emu_clk);

    ports[1].ready_percent = 0;
    ports[1].drive_tx.push_back(make_dma_setup(32'd3, 1, 4 * 1152));
    ports[1].drive_tx.push_back(make_data(1152, ports[1].data_source));
    ports[1].drive_tx.push_back(make_dma_setup(32'd2, 1, 4 * 100));
    ports[1].drive_tx.push_back(make_data(100, ports[1].data_source));
    while (ports[1].frames_good < 6 && $realtime < limit)
      @(posedge emu_clk);
    check(ports[1].frames_good == 6, "page reuse: port 1's second pair of FISes not acknowledged");
    for (int p = 0; p < PORTS; p++)
      ports[p].ready_percent = 100;
    wait_quiet(200);
  endtask

  function automatic void push_data_pair(int p, int tag, int first, int second);
    ports[p].drive_tx.push_back(make_dma_setup(32'(tag), 1, 4 * (first + second)));
    ports[p].drive_tx.push_back(make_data(first, ports[p].data_source));
    ports[p].drive_tx.push_back(make_data(second, ports[p].data_source));
  endfunction

  // Replay waits until both FISes are in, so that the second one is packed at offset 41 and its
  // last two dwords are read as one word right after the single dword at 41.
  task automatic short_packed_pairs();
    int acknowledged [PORTS];
    realtime limit;
    bit received;
    for (int p = 0; p < PORTS; p++) begin
      ports[p].ready_percent = 0;
      acknowledged[p] = ports[p].frames_good;
      push_data_pair(p, 6, 41, 3);
    end
    limit = $realtime + 50000.0;
    do begin
      @(posedge emu_clk);
      received = 1;
      for (int p = 0; p < PORTS; p++)
        if (ports[p].frames_good < acknowledged[p] + 3)
          received = 0;
    end while (!received && $realtime < limit);
    check(received, "short packed FISes not acknowledged with replay stopped");
    for (int p = 0; p < PORTS; p++)
      ports[p].ready_percent = 100;
    wait_quiet(100);
  endtask

  // The first FIS waits with replay stopped until an emu edge, and the drive starts the second FIS
  // offset lclk cycles after that edge. The emu and lclk grids are 3 and 2 cycles, so pick the edge.
  task automatic tail_free_sweep(int p, int first_offset, int last_offset, int step);
    ssa_frame second;
    int acknowledged;
    realtime limit;
    logic [31:0] pages;
    for (int offset = first_offset; offset <= last_offset; offset += step) begin
      ports[p].ready_percent = 0;
      acknowledged = ports[p].frames_good;
      ports[p].drive_tx.push_back(make_dma_setup(32'd2, 1, 4 * 70));
      ports[p].drive_tx.push_back(make_data(40, ports[p].data_source));
      limit = $realtime + 20000.0;
      while (ports[p].frames_good < acknowledged + 2 && $realtime < limit)
        @(posedge emu_clk);

      // the drive starts a dword on the next word or the one after, alternating between emu edges
      @(posedge emu_clk);
      if (ports[p].second_word != offset % 2)
        @(posedge emu_clk);
      second = make_data(30, ports[p].data_source);
      second.not_before = ports[p].word_index + 1 + offset;
      ports[p].drive_tx.push_back(second);
      ports[p].ready_percent = 100;

      while (!(ports[p].drive_tx.size() == 0 && ports[p].expect_d2h.size() == 0 && !ports[p].busy &&
               !ports[p].d2h_open) && $realtime < limit)
        @(posedge emu_clk);
      if ($realtime >= limit) begin
        fail($sformatf("port %0d: tail free sweep stuck at offset %0d: drive queue %0d, d2h expected %0d", p,
                       offset, ports[p].drive_tx.size(), ports[p].expect_d2h.size()));
        return;
      end
      repeat (4) @(posedge emu_clk);
      reg_read(port_register(p, REG_PAGES), pages);
      check(pages[5:0] == 6'd1, $sformatf("port %0d: PAGES reads %0d after the tail free sweep at offset %0d, expected 1",
                                          p, pages[5:0], offset));
    end
  endtask

  // writes and host frame errors
  task automatic test_writes();
    start_links(1);

    // queued write of 32 KB
    write_fpdma(0, 7, 64);
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          wait_for_type(0, FIS_DMA_ACTIVATE, 300);
          host_data(0, 8192);
        end
        wait_for_type(0, FIS_SDB, 300);
      end
    join_none

    // non-queued write
    write_dma(1, 16);
    fork
      begin
        wait_for_type(1, FIS_DMA_ACTIVATE, 300);
        host_data(1, 8192);
        wait_for_type(1, FIS_REG_D2H, 300);
        write_dma(1, 24);
        wait_for_type(1, FIS_DMA_ACTIVATE, 300);
        host_data(1, 8192);
        wait_for_type(1, FIS_DMA_ACTIVATE, 300);
        host_data(1, 4096);
      end
    join_none

    // R_ERR and SYNC escape on command FISes
    ports[2].error_next_host_frame = 1;
    read_dma(2, 1);
    wait_status(2, 1);
    ports[2].sync_next_host_frame_at = 2;
    read_dma(2, 1);
    wait_status(2, 2);
    read_dma(2, 1);

    // R_ERR and SYNC escape on data FISes
    write_dma(3, 4);
    wait_for_type(3, FIS_DMA_ACTIVATE, 200);
    ports[3].error_next_host_frame = 1;
    host_data(3, 2048);
    wait_status(3, 2);
    host_data(3, 2048);
    wait_for_type(3, FIS_REG_D2H, 200);
    write_dma(3, 4);
    wait_for_type(3, FIS_DMA_ACTIVATE, 200);
    ports[3].sync_next_host_frame_at = 100;
    host_data(3, 2048);
    wait_status(3, 4);
    host_data(3, 2048);
    wait_for_type(3, FIS_REG_D2H, 200);

    wait_quiet(700);
    finish_checks();
  endtask

  task automatic wait_status(int p, int count);
    realtime limit;
    limit = $realtime + 200000.0;
    while (ports[p].statuses_seen < count) begin
      @(posedge emu_clk);
      if ($realtime > limit) begin
        fail($sformatf("port %0d: only %0d host frame statuses, waiting for %0d", p, ports[p].statuses_seen, count));
        return;
      end
    end
  endtask

  // nearly full buffer
  task automatic test_full();
    int progress [PORTS];
    int stalled_windows;
    logic [31:0] pages;
    start_links(1);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].ready_percent = 0;
      ports[p].run_on = 10;
      read_fpdma(p, 2 * p, 32);
    end

    // fill until the adapter holds every drive
    for (int i = 0; i < 400; i++) begin
      repeat (50) @(posedge emu_clk);
      if (ports[0].adapter_holds > 0 && ports[1].adapter_holds > 0 && ports[2].adapter_holds > 0 &&
          ports[3].adapter_holds > 0)
        break;
    end
    repeat (200) @(posedge emu_clk);
    for (int p = 0; p < PORTS; p++) begin
      check(ports[p].adapter_holds > 0, $sformatf("port %0d: no HOLD with the emulator stopped", p));
      reg_read(port_register(p, REG_PAGES), pages);
      $display("full port %0d: %0d pages held, %0d d2h dwords so far", p, pages[5:0], ports[p].d2h_dwords);
      check(pages[5:0] <= 12, $sformatf("port %0d holds %0d pages over its quota", p, pages[5:0]));
    end

    // drain slowly with every port still writing
    for (int p = 0; p < PORTS; p++) begin
      ports[p].ready_percent = 40;
      ports[p].bad_crc_data = p == 1 ? 1 : 0;
      progress[p] = ports[p].d2h_dwords;
    end
    read_fpdma(1, 7, 8);
    stalled_windows = 0;
    for (int window = 0; window < 200 && !all_quiet(); window++) begin
      repeat (500) @(posedge emu_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p].d2h_dwords == progress[p] && !ports[p].quiet())
          fail($sformatf("port %0d: replay made no progress in 10 us (%0d dwords)", p, progress[p]));
        progress[p] = ports[p].d2h_dwords;
      end
    end
    wait_quiet(500);
    check(ports[1].d2h_errors_seen == 1, $sformatf("port 1: %0d errored FISes, expected 1", ports[1].d2h_errors_seen));
    for (int p = 0; p < PORTS; p++)
      check_hold_counter(p);
    finish_checks();
  endtask

  // moves the lclk reset of the traffic phase by whole emu_clk cycles
  int reset_skew = 0;

  // lclk reset entry: what each port owes, and what it may still deliver
  task automatic lclk_reset_enter();
    lclk_reset_n = 0;
    for (int p = 0; p < PORTS; p++) begin
      reset_offered[p] = fis_d2h_valid[p] === 1'b1;
      reset_offered_beat[p] = {fis_d2h_error[p], fis_d2h_last[p], fis_d2h_data[p]};
      reset_beats[p] = 0;
      reset_closing[p] = 0;
      reset_stream[p] = 0;
      ports[p].epoch++;
      ports[p].d2h_abort_allowed = 1;
      ports[p].drive_tx.delete();
      ports[p].queued_tags = '0;
      ports[p].expect_h2d.delete();

      // a strobe already on the port at the reset belongs to a frame answered before it
      ports[p].abort_grace = fis_h2d_status_valid[p] === 1'b1;
      if (!ports[p].abort_grace)
        ports[p].expect_status.delete();
      ports[p].statuses_before_reset = ports[p].statuses_seen + (ports[p].abort_grace ? 1 : 0);
      ports[p].abort_mode = 1;
      ports[p].abort_target = -1;
      ports[p].aborts_seen = 0;
      ports[p].response_delay = 0;
    end
    lclk_reset_watch = 1;
  endtask

  // lclk reset release, at a falling emu_clk edge
  task automatic lclk_reset_leave();
    @(negedge emu_clk);
    lclk_reset_n = 1;
    for (int p = 0; p < PORTS; p++) begin
      ports[p].abort_target = ports[p].h2d_frames_begun - ports[p].statuses_before_reset;
      check(ports[p].aborts_seen <= ports[p].abort_target,
            $sformatf("port %0d: %0d aborted statuses during the lclk reset, only %0d frames owed one", p,
                      ports[p].aborts_seen, ports[p].abort_target));
      if (ports[p].aborts_seen >= ports[p].abort_target)
        ports[p].abort_mode = 0;
      ports[p].expect_status.delete();

      // only a frame not yet begun reaches the drive after the reset
      ports[p].expect_h2d.delete();
      if (ports[p].h2d_current != null && !ports[p].h2d_current_begun)
        ports[p].expect_h2d.push_back(ports[p].h2d_current);
    end
  endtask

  task automatic check_aborted(int p, int expected);
    check(!ports[p].abort_mode && ports[p].aborts_seen == expected && ports[p].abort_target == expected,
          $sformatf("port %0d: %0d host frames reported aborted after the lclk reset, %0d owed, expected %0d", p,
                    ports[p].aborts_seen, ports[p].abort_target, expected));
  endtask

  // lclk reset in mid-traffic: a d2h frame open on port 0, host frames cut on ports 1 to 3, and on
  // port 2 either a frame queued behind a command that awaits its status, or a 2048-byte frame
  // that the emulator stalls part way, so that the adapter holds the drive
  task automatic lclk_reset_in_traffic(bit stall);
    logic [31:0] data;
    bit error;
    realtime limit;
    bit mid_frame;
    ports[0].ready_percent = 20;
    read_fpdma(0, 1, 32);
    write_dma(1, 16);
    if (stall) begin
      write_dma(2, 4);
    end else begin
      ports[2].response_delay = 100000;
      read_dma(2, 1);
    end
    write_dma(3, 8);
    wait_for_type(1, FIS_DMA_ACTIVATE, 200);
    ports[1].valid_percent = 30;
    host_data(1, 8192);
    if (stall) begin
      wait_for_type(2, FIS_DMA_ACTIVATE, 200);
      ports[2].h2d_stall_at = 200;
    end
    host_data(2, stall ? 2048 : 400);
    wait_for_type(3, FIS_DMA_ACTIVATE, 200);
    ports[3].valid_percent = 50;
    if (stall) begin
      ports[3].long_hold_at = 100;
      ports[3].long_hold_length = 100000;
    end
    host_data(3, 4096);
    limit = $realtime + 200000.0;
    mid_frame = 0;
    while (!mid_frame && $realtime < limit) begin
      @(posedge emu_clk);
      mid_frame = ports[0].d2h_dwords > 300 && ports[0].d2h_open && ports[1].h2d_current_begun &&
                  ports[2].h2d_current_begun && ports[3].h2d_current_begun &&
                  (stall ? ports[2].h2d_stalled : ports[2].expect_status.size() > 0);
    end
    repeat (300 + reset_skew) @(posedge emu_clk);
    check(ports[0].d2h_open && ports[1].h2d_current_begun && ports[2].h2d_current_begun && ports[3].h2d_current_begun,
          "lclk reset: traffic not in mid-frame");
    if (stall)
      check(ports[2].adapter_tx_holds > 0 && ports[3].h2d_frames_begun == ports[3].h2d_frames_accepted + 1,
            "lclk reset: port 2's host frame not stalled by the emulator, or port 3's not by the drive");

    #3.7;
    ports[3].long_hold_at = -1;
    lclk_reset_enter();
    $display("resets: lclk reset at %t, host frames owing a status %0d %0d %0d %0d", $realtime,
             ports[0].h2d_frames_begun - ports[0].statuses_before_reset, ports[1].h2d_frames_begun - ports[1].statuses_before_reset,
             ports[2].h2d_frames_begun - ports[2].statuses_before_reset, ports[3].h2d_frames_begun - ports[3].statuses_before_reset);
    repeat (10) @(posedge hclk);
    for (int p = 0; p < PORTS; p++)
      check(phy_tx_control[p] == 3'b001 && phy_tx_data[p] == 16'h0 && phy_tx_k[p] == 2'b00,
            $sformatf("lane %0d: tx %04h k %02b control %03b in lclk reset, expected 0, 00, 001", p,
                      phy_tx_data[p], phy_tx_k[p], phy_tx_control[p]));
    ahb_access(0, REG_RATE, 32'h0, data, error);
    check(error, "RATE read while the lclk side is in reset: OKAY, expected ERROR");
    ahb_access(1, port_register(3, REG_QUOTA), 32'd5, data, error);
    check(error, "QUOTA_3 write while the lclk side is in reset: OKAY, expected ERROR");
    reg_expect(REG_RESET_STATUS, 32'h3, 32'h1, "RESET_STATUS in lclk reset");
    repeat (60) @(posedge emu_clk);
    for (int p = 0; p < PORTS; p++) begin
      ports[p].clear_counts();
      check(!port_frame_open[p], $sformatf("port %0d: d2h frame still open after 60 emu_clk cycles of lclk reset", p));
    end
    $display("resets: d2h beats during the lclk reset %0d %0d %0d %0d, closing beats %0d %0d %0d %0d", reset_beats[0],
             reset_beats[1], reset_beats[2], reset_beats[3], reset_closing[0], reset_closing[1], reset_closing[2],
             reset_closing[3]);

    // a command offered during the reset goes in the first cycle of ready
    read_dma(0, 1);
    lclk_reset_leave();
    ahb_access(0, REG_RATE, 32'h0, data, error);
    check(error || data[0] == 1'b0, "RATE after the lclk reset is not Gen1");
    poll(REG_RESET_STATUS, 32'h1, 32'h0, 50, "lclk side out of reset");
    reg_expect(REG_RATE, 32'h1, 32'h0, "RATE after the lclk reset");
    reg_expect(port_register(3, REG_QUOTA), 32'h3F, 32'd12, "QUOTA_3 after the lclk reset");
    lclk_reset_watch = 0;
    if (stall) begin
      while (fis_h2d_ready[2] !== 1'b1)
        @(negedge emu_clk);
      ports[2].h2d_stall_at = -1;
    end
    poll(REG_RATE_STATUS, 32'h3, 32'h2, 50, "Gen1 after the lclk reset");
    set_drive_rate(0);
    for (int p = 0; p < PORTS; p++)
      reg_expect(port_register(p, REG_CONTROL), 32'hF, 32'h2, $sformatf("CONTROL_%0d after the lclk reset", p));
    start_links(1);
    limit = $realtime + 200000.0;
    while ((ports[0].abort_mode || ports[1].abort_mode || ports[2].abort_mode || ports[3].abort_mode) &&
           $realtime < limit)
      @(posedge emu_clk);
    repeat (2000) @(posedge emu_clk);
    for (int p = 0; p < PORTS; p++) begin
      while (ports[p].expect_d2h.size() && ports[p].expect_d2h[0].epoch < ports[p].epoch)
        void'(ports[p].expect_d2h.pop_front());
      ports[p].d2h_abort_allowed = 0;
      ports[p].ready_percent = 100;
      ports[p].valid_percent = 100;
    end
    check_aborted(0, 0);
    check_aborted(1, 1);
    check_aborted(2, stall ? 1 : 2);
    check_aborted(3, 1);

    // traffic both ways on every port after the reset
    write_dma(1, 16);
    write_dma(2, 4);
    wait_for_type(1, FIS_DMA_ACTIVATE, 200);
    host_data(1, 8192);
    wait_for_type(2, FIS_DMA_ACTIVATE, 200);
    host_data(2, 2048);
    for (int p = 0; p < PORTS; p++)
      read_fpdma(p, 6, 4);
    wait_quiet(300);
    for (int p = 0; p < PORTS; p++)
      check_counters(p);
  endtask

  // one domain reset at a time
  task automatic test_resets();
    logic [31:0] data;
    bit error;
    realtime limit;
    start_links(1);
    lclk_reset_in_traffic(0);

    // emulator reset after the first page of a long FIS has been replayed
    begin
      int base;
      base = ports[0].d2h_dwords;
      read_fpdma(0, 2, 32);
      write_dma(1, 16);
      wait_for_type(1, FIS_DMA_ACTIVATE, 200);
      ports[1].valid_percent = 50;
      host_data(1, 8192);
      limit = $realtime + 200000.0;
      while (!(ports[0].d2h_dwords > base + 400 && ports[0].d2h_open && ports[1].expect_h2d.size()) &&
             $realtime < limit)
        @(posedge emu_clk);
      check(ports[0].d2h_open && ports[1].expect_h2d.size(), "emulator reset: traffic not in mid-frame");
    end
    #4.3;
    emu_reset_n = 0;
    for (int p = 0; p < PORTS; p++) begin
      ports[p].epoch++;
      ports[p].d2h_resync = ports[p].expect_d2h.size() > 0;
      ports[p].d2h_open = 0;
      ports[p].host_tx.delete();
      ports[p].expect_status.delete();
    end
    $display("resets: emulator reset at %t", $realtime);
    repeat (10) @(posedge hclk);
    reg_expect(REG_RESET_STATUS, 32'h3, 32'h2, "RESET_STATUS in emulator reset");
    repeat (20) @(posedge emu_clk);
    #5.0;
    ports[1].valid_percent = 100;
    host_data(1, 8192);
    emu_reset_n = 1;
    wait_quiet(400);
    begin
      logic [31:0] lost;
      logic [31:0] abandoned;
      reg_read(port_register(0, REG_LOST), lost);
      reg_read(port_register(0, REG_ABANDONED), abandoned);
      $display("resets: port 0 skipped %0d FISes, LOST %0d, ABANDONED %0d", ports[0].d2h_skipped, lost[15:0],
               abandoned[15:0]);
      check(abandoned[15:0] >= 1, "ABANDONED_0 did not count the FIS under replay");
      check(32'(ports[0].d2h_skipped) == lost[15:0] + abandoned[15:0],
            "port 0: FISes skipped after the emulator reset differ from LOST + ABANDONED");
    end
    for (int p = 0; p < PORTS; p++)
      check_counters(p);

    // ahb reset at each cycle of a settings write, with traffic running
    reg_write(port_register(0, REG_QUOTA), 32'd12);
    last_wait_cycles = 0;
    u_ahb.wait_limit = 40;
    reg_write(port_register(0, REG_QUOTA), 32'd11);
    $display("resets: a QUOTA write takes %0d wait cycles", last_wait_cycles);
    for (int p = 0; p < PORTS; p++)
      read_fpdma(p, 3, 16);
    begin
      int cycles;
      cycles = last_wait_cycles;
      for (int k = 0; k <= cycles + 2; k++)
        ahb_reset_during_write(k, 10 + k % 3, 2 + k % 7);
    end
    reg_expect(REG_RATE, 32'h1, 32'h1, "RATE after the ahb resets");
    reg_write(port_register(0, REG_QUOTA), 32'd12);
    wait_quiet(400);
    for (int p = 0; p < PORTS; p++)
      check_counters(p);

    test_mode_phase();
  endtask

  // test mode with emu_clk stopped, so scan_clk alone clocks the lclk, emulator and AHB sides
  task automatic test_mode_phase();
    change_watch = 0;
    lclk_reset_n = 0;
    emu_reset_n = 0;
    emu_stop = 1;
    repeat (4) @(posedge scan_clk);
    test_mode = 1;
    hclk_from_scan = 1;
    repeat (4) @(posedge scan_clk);
    @(negedge scan_clk);
    lclk_reset_n = 1;
    emu_reset_n = 1;
    repeat (20) @(posedge scan_clk);
    for (int p = 0; p < PORTS; p++)
      check(fis_h2d_ready[p] === 1'b1 && fis_d2h_valid[p] === 1'b0 && fis_h2d_status_valid[p] === 1'b0,
            $sformatf("port %0d: ready %b, d2h valid %b, status valid %b after 20 scan_clk cycles in test mode", p,
                      fis_h2d_ready[p], fis_d2h_valid[p], fis_h2d_status_valid[p]));

    // the mux's synchronizers run on scan_clk and keep their reset port, so a switch completes
    reg_write(REG_RATE, 32'h1);
    poll(REG_RATE_STATUS, 32'h3, 32'h1, 50, "switch to Gen2 in test mode");
    reg_write(REG_RATE, 32'h0);
    poll(REG_RATE_STATUS, 32'h3, 32'h2, 50, "switch to Gen1 in test mode");

    emu_reset_n = 0;
    @(posedge scan_clk);
    #1;
    for (int p = 0; p < PORTS; p++)
      check(fis_h2d_ready[p] === 1'b0, $sformatf("port %0d: fis_h2d_ready high with emu_reset_n low in test mode", p));
    lclk_reset_n = 0;
    test_mode = 0;
    hclk_from_scan = 0;
    emu_stop = 0;
  endtask

  task automatic ahb_reset_during_write(int cycle, int old_value, int new_value);
    logic [31:0] data;
    logic [31:0] first;
    bit error;
    bit completed;
    reg_write(port_register(0, REG_QUOTA), 32'(old_value));
    @(negedge hclk);
    fork
      u_ahb.access(1, port_register(0, REG_QUOTA), 32'(new_value), data, error, completed);
      begin
        repeat (cycle + 1) @(posedge hclk);
        @(negedge hclk);
        hresetn = 0;
      end
    join
    repeat (2) @(posedge hclk);
    check(ahb_readyout === 1'b1 && ahb_resp === 1'b0, "HREADYOUT low or ERROR while hresetn is low");
    @(negedge hclk);
    hresetn = 1;
    u_ahb.access(0, port_register(0, REG_QUOTA), 32'h0, first, error, completed);
    check(completed && !error, $sformatf("first read after hresetn at write cycle %0d failed", cycle));
    check(first[5:0] == 6'(old_value) || first[5:0] == 6'(new_value),
          $sformatf("QUOTA_0 reads %0d after hresetn at write cycle %0d, expected %0d or %0d", first[5:0], cycle,
                    old_value, new_value));
    repeat (40) @(posedge hclk);
    reg_read(port_register(0, REG_QUOTA), data);
    check(data[5:0] == 6'(old_value) || data[5:0] == 6'(new_value),
          $sformatf("QUOTA_0 settles at %0d after hresetn at write cycle %0d", data[5:0], cycle));
    check(!(first[5:0] == 6'(new_value) && data[5:0] != 6'(new_value)),
          $sformatf("QUOTA_0 went back after hresetn at write cycle %0d", cycle));
  endtask

  // lclk reset with a host frame stalled part way
  task automatic test_cut();
    start_links(1);
    lclk_reset_in_traffic(1);
    finish_checks();
  endtask

  // rate switches with the links idle
  task automatic test_rate();
    bit gen2;
    start_links(0);
    for (int p = 0; p < PORTS; p++)
      read_fpdma(p, p, 4);
    wait_quiet(300);
    gen2 = 0;
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PORTS; p++)
        reg_write(port_register(p, REG_CONTROL), 32'h0);
      repeat (40) @(posedge hclk);
      gen2 = !gen2;
      shortest_change = 1.0e9;
      switch_rate(gen2);
      repeat (40) @(posedge hclk);
      $display("rate: switch %0d to %s, shortest tx word spacing %.3f ns", i + 1, gen2 ? "Gen2" : "Gen1",
               shortest_change);
      for (int p = 0; p < PORTS; p++)
        reg_write(port_register(p, REG_CONTROL), 32'h1);
      for (int p = 0; p < PORTS; p++)
        poll(port_register(p, REG_STATUS), 32'h100, 32'h100, 100, $sformatf("port %0d link_up", p));
      for (int p = 0; p < PORTS; p++) begin
        read_fpdma(p, 4 + i, 4);
        write_dma(p, 1);
      end
      for (int p = 0; p < PORTS; p++)
        fork
          automatic int q = p;
          begin
            wait_for_type(q, FIS_DMA_ACTIVATE, 200);
            host_data(q, 512);
          end
        join_none
      wait_quiet(300);
    end
    finish_checks();
  endtask

  // register map, quotas and counters
  task automatic test_registers();
    logic [31:0] data;
    bit completed;
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h5353_4131, "ID");
    reg_read(REG_CAPABILITY, data);
    check(data[10:8] == 3'd4 && data[21:16] == 6'd48, $sformatf("CAPABILITY reads %08h", data));
    reg_expect(REG_RATE, 32'hFFFF_FFFF, 32'h0, "RATE after reset");
    reg_expect(REG_RATE_STATUS, 32'h3, 32'h2, "RATE_STATUS after reset");
    reg_expect(REG_RESET_STATUS, 32'h3, 32'h0, "RESET_STATUS");
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_register(p, REG_CONTROL), 32'hFFFF_FFFF, 32'h2, $sformatf("CONTROL_%0d after reset", p));
      reg_expect(port_register(p, REG_QUOTA), 32'hFFFF_FFFF, 32'd12, $sformatf("QUOTA_%0d after reset", p));
      reg_expect(port_register(p, REG_PAGES), 32'hFFFF_FFFF, 32'h1, $sformatf("PAGES_%0d after reset (the spare page)", p));
      for (int c = 0; c < COUNTER_COUNT; c++)
        reg_expect(port_register(p, REG_RX_GOOD + 12'(4 * c)), 32'hFFFF_FFFF, 32'h0,
                   $sformatf("counter %03h after reset", port_register(p, REG_RX_GOOD + 12'(4 * c))));
    end

    // quotas
    for (int p = 0; p < PORTS; p++) begin
      reg_write_error(port_register(p, REG_QUOTA), 32'd0);
      reg_expect(port_register(p, REG_QUOTA), 32'h3F, 32'd12, "QUOTA after a write of 0");
      reg_write_error(port_register(p, REG_QUOTA), 32'd49);
      reg_write_error(port_register(p, REG_QUOTA), 32'd63);
      reg_expect(port_register(p, REG_QUOTA), 32'h3F, 32'd12, "QUOTA after a write above 48");
      reg_write(port_register(p, REG_QUOTA), 32'd48);
      reg_expect(port_register(p, REG_QUOTA), 32'h3F, 32'd48, "QUOTA after a write of 48");
      reg_write(port_register(p, REG_QUOTA), 32'(p + 2));
      reg_expect(port_register(p, REG_QUOTA), 32'h3F, 32'(p + 2), "QUOTA after a small write");
    end

    // read-only and unmapped words
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h5353_4131, "ID after a write");
    reg_write(12'h080, 32'hFFFF_FFFF);
    reg_expect(12'h080, 32'hFFFF_FFFF, 32'h0, "unmapped 080");
    reg_write(12'h13C, 32'hFFFF_FFFF);
    reg_expect(12'h13C, 32'hFFFF_FFFF, 32'h0, "unmapped 13C");
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_expect(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped FFC");
    reg_write(REG_RATE, 32'h1);
    reg_expect(REG_RATE, 32'hFFFF_FFFF, 32'h1, "RATE after a write of 1");
    reg_write(REG_RATE, 32'h0);
    reg_expect(REG_RATE, 32'hFFFF_FFFF, 32'h0, "RATE after a write of 0");
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_register(p, REG_CONTROL), 32'hE);
      reg_expect(port_register(p, REG_CONTROL), 32'hF, 32'hE, "CONTROL after a write");
      reg_write(port_register(p, REG_QUOTA), 32'd12);
    end

    // bus cases
    begin
      bit error;
      u_ahb.wait_limit = 16;
      ahb_access(0, REG_ID, 32'h0, data, error);
      check(last_wait_cycles == 0, $sformatf("ID read took %0d wait cycles", last_wait_cycles));
      ahb_access(0, 12'h080, 32'h0, data, error);
      check(last_wait_cycles == 0 && !error, "unmapped read with wait cycles or ERROR");
      ahb_access(1, port_register(1, REG_QUOTA) + 12'h1, 32'd5, data, error);
      check(error, "unaligned write answered OKAY");
      @(negedge hclk);
      u_ahb.access(1, port_register(1, REG_QUOTA), 32'd6, data, error, completed, 3'b001);
      check(error, "halfword write answered OKAY");
      @(negedge hclk);
      u_ahb.access(0, REG_ID, 32'h0, data, error, completed, 3'b000);
      check(error, "byte read answered OKAY");
      @(negedge hclk);
      u_ahb.access(1, port_register(1, REG_QUOTA), 32'd7, data, error, completed, 3'b010, 2'b00);
      check(!error && u_ahb.wait_cycles == 0, "IDLE transfer with wait cycles or ERROR");
      @(negedge hclk);
      u_ahb.access(1, port_register(1, REG_QUOTA), 32'd8, data, error, completed, 3'b010, 2'b01);
      check(!error && u_ahb.wait_cycles == 0, "BUSY transfer with wait cycles or ERROR");
      reg_expect(port_register(1, REG_QUOTA), 32'h3F, 32'd12, "QUOTA_1 after ERROR, IDLE and BUSY writes");
      reg_write(port_register(1, REG_QUOTA), 32'hFFFF_FFC9);
      reg_expect(port_register(1, REG_QUOTA), 32'hFFFF_FFFF, 32'd9, "QUOTA_1 after a write with high bits set");
      reg_write(port_register(1, REG_QUOTA), 32'd12);
      u_ahb.wait_limit = 24;
    end

    // counters
    start_links(1);
    for (int p = 0; p < PORTS; p++)
      reg_expect(port_register(p, REG_STATUS), 32'h101, 32'h101, $sformatf("STATUS_%0d with the link up", p));
    read_fpdma(0, 3, 2);
    ports[0].bad_crc_data = 1;
    read_fpdma(0, 4, 1);
    begin
      ssa_frame odd;
      odd = make_data(6, ports[0].data_source);
      odd.dwords[0][7:0] = 8'h58;
      ports[0].drive_tx.push_back(odd);
    end
    ports[0].drive_tx.push_back(make_frame("long frame", {32'h0000_00A1, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7}));
    ports[1].ready_percent = 0;
    read_fpdma(1, 5, 32);
    ports[2].error_next_host_frame = 1;
    read_dma(2, 1);
    wait_status(2, 1);
    ports[2].sync_next_host_frame_at = 3;
    read_dma(2, 1);
    wait_status(2, 2);
    write_dma(2, 1);
    wait_for_type(2, FIS_DMA_ACTIVATE, 200);
    host_data(2, 512);
    read_dma(3, 3);
    for (int i = 0; i < 5000 && ports[1].adapter_holds == 0; i++)
      @(posedge emu_clk);
    check(ports[1].adapter_holds > 0, "port 1: no HOLD with the emulator stopped");
    reg_read(port_register(1, REG_PAGES), data);
    check(data[5:0] > 0 && data[5:0] <= 12, $sformatf("PAGES_1 reads %0d with the emulator stopped", data[5:0]));
    ports[1].ready_percent = 100;
    wait_quiet(400);
    for (int p = 0; p < PORTS; p++)
      check_hold_counter(p);
    check(ports[0].dropped_sent == 1, "the long non-Data frame was not acknowledged");

    // frame ends on port 3: past 2048 payload dwords, escapes, a decode error, lock lost, counts
    begin
      ssa_frame frame;
      ports[3].drive_tx.push_back(make_dma_setup(32'd2, 1, 4 * 2100));
      ports[3].drive_tx.push_back(make_data(2100, ports[3].data_source));
      ports[3].drive_tx.push_back(make_frame("long frame", {32'h0000_0058, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5,
                                                            32'h6, 32'h7, 32'h8, 32'h9, 32'hA, 32'hB}));
      ports[3].drive_tx.push_back(make_dma_setup(32'd3, 1, 4 * 400));
      frame = make_data(100, ports[3].data_source);
      frame.sync_at = 60;
      ports[3].drive_tx.push_back(frame);
      frame = make_data(100, ports[3].data_source);
      frame.sync_at = 2;
      ports[3].drive_tx.push_back(frame);
      frame = make_data(40, ports[3].data_source);
      frame.sync_at = 0;
      ports[3].drive_tx.push_back(frame);
      frame = make_data(100, ports[3].data_source);
      frame.decode_error_at = 30;
      ports[3].drive_tx.push_back(frame);
      frame = make_register_d2h(8'h51);
      frame.decode_error_at = 2;
      ports[3].drive_tx.push_back(frame);
      frame = make_data(100, ports[3].data_source);
      frame.unlock_at = 40;
      ports[3].drive_tx.push_back(frame);
      ports[3].drive_tx.push_back(make_dma_setup(32'd4, 1, 0));
      frame = make_data(20, ports[3].data_source);
      frame.past_count = 1;
      ports[3].drive_tx.push_back(frame);
      ports[3].drive_tx.push_back(make_dma_setup(32'd5, 1, 32'h0400_0000));
      ports[3].drive_tx.push_back(make_data(20, ports[3].data_source));
      ports[3].drive_tx.push_back(make_sdb(32'h0));
    end
    wait_quiet(300);
    check(ports[3].dropped_sent == 1, "port 3: the 12-dword non-Data frame was not acknowledged");
    check(ports[3].frames_crc_error == 2, $sformatf("port 3: %0d frames with a decode error answered R_ERR, expected 2",
                                                    ports[3].frames_crc_error));
    finish_checks();
  endtask

  // A pulse released just before an emu_clk edge holds the emulator side in reset for 40 ns less
  // the delay, so the flush can end before reads granted ahead of it have returned. The ports
  // drain at different rates, which puts their reads at different points of the pulse.
  int flush_rounds = 0;

  task automatic short_emulator_reset(realtime delay);
    logic [31:0] lost;
    logic [31:0] abandoned;
    int base [PORTS];
    realtime limit;
    bit mid_frame;

    for (int p = 0; p < PORTS; p++) begin
      base[p] = ports[p].d2h_dwords;
      ports[p].ready_percent = 55 + 15 * p;
      read_fpdma(p, 1 + flush_rounds % 4, 1);
    end

    // every port part way through its data fis
    limit = $realtime + 20000.0;
    mid_frame = 0;
    while (!mid_frame && $realtime < limit) begin
      @(posedge emu_clk);
      mid_frame = 1;
      for (int p = 0; p < PORTS; p++)
        if (!(ports[p].d2h_open && ports[p].d2h_dwords > base[p] + 31 + 6 * flush_rounds))
          mid_frame = 0;
    end
    check(mid_frame, $sformatf("flush %0d: replay not in mid-frame on every port", flush_rounds));

    #(delay);
    emu_reset_n = 0;
    #1.0;
    emu_reset_n = 1;
    flush_rounds++;
    for (int p = 0; p < PORTS; p++) begin
      ports[p].epoch++;
      ports[p].d2h_resync = ports[p].expect_d2h.size() > 0;
      ports[p].d2h_open = 0;
      ports[p].host_tx.delete();
      ports[p].expect_status.delete();
    end

    // traffic after the reset
    repeat (3) @(posedge emu_clk);
    for (int p = 0; p < PORTS; p++)
      read_fpdma(p, 6, 1);
    wait_quiet(100);

    // the fis under replay abandoned, the fises queued behind it lost
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_register(p, REG_LOST), lost);
      reg_read(port_register(p, REG_ABANDONED), abandoned);
      check(abandoned[15:0] == 16'(flush_rounds), $sformatf("flush %0d: ABANDONED_%0d reads %0d, expected %0d",
                                                            flush_rounds, p, abandoned[15:0], flush_rounds));
      check(32'(ports[p].d2h_skipped) == lost[15:0] + abandoned[15:0],
            $sformatf("flush %0d: port %0d skipped %0d FISes in all, LOST %0d, ABANDONED %0d", flush_rounds, p,
                      ports[p].d2h_skipped, lost[15:0], abandoned[15:0]));
    end
  endtask

  // short emulator resets against reads in flight, at both rates
  task automatic test_flush();
    start_links(1);
    for (int round = 0; round < 3; round++)
      short_emulator_reset(17.0 + 0.9 * round);
    start_links(0);
    for (int round = 0; round < 3; round++)
      short_emulator_reset(14.5 + 2.0 * round);
    finish_checks();
  endtask

  // run
  string test_name = "workload";
  string current_test = "workload";
  string test_list[$];
  string failed_tests[$];
  int watchdog_us = 800;
  int test_checks_from = 0;
  int test_failures_from = 0;
  int earlier_fises = 0;
  bit test_stopped = 0;

  // Each test runs in a process of its own, which starts when test_serial counts up with
  // current_test naming it, and ends by setting test_done_serial. The simulator that builds the
  // sign-off's bench inlines every task into the process that calls it, so a single dispatching
  // process would compile all tests as one function.
  int test_serial = 0;
  int test_done_serial = 0;

  `define SSA_TEST(NAME, TASK) \
    initial begin \
      automatic int seen = 0; \
      forever begin \
        wait (test_serial != seen); \
        seen = test_serial; \
        if (current_test == NAME) begin \
          fork \
            TASK(); \
            wait (test_stopped); \
          join_any \
          disable fork; \
          test_done_serial = seen; \
        end \
      end \
    end

  // the same, under a time limit of the test's own
  `define SSA_TEST_LIMITED(NAME, TASK, LIMIT_US) \
    initial begin \
      automatic int seen = 0; \
      forever begin \
        wait (test_serial != seen); \
        seen = test_serial; \
        if (current_test == NAME) begin \
          fork \
            begin \
              test_limit(NAME, LIMIT_US); \
              TASK(); \
            end \
            wait (test_stopped); \
          join_any \
          disable fork; \
          test_done_serial = seen; \
        end \
      end \
    end

  // directed tests of the port defects, one file per area
  `include "ssa_tb_tests_link.svh"
  `include "ssa_tb_tests_replay.svh"
  `include "ssa_tb_tests_reset.svh"


  // the watchdog counts from the start of the current test
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    do
      #(clock_origin + watchdog_us * 1000.0 - $realtime);
    while ($realtime < clock_origin + watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0d us", current_test, watchdog_us));
    finish_run();
  end

  // +test=a,b,c runs a, then b, then c, each from power-up
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("reset_skew=%d", reset_skew));
    void'($value$plusargs("verbose_lane=%d", verbose_lane));
    void'($value$plusargs("verbose_from_ns=%f", verbose_from));
    split_names(test_name, test_list);
    if (test_list.size() == 0)
      test_list.push_back(test_name);
    foreach (test_list[i]) begin
      if (i > 0)
        restart_bench();
      current_test = test_list[i];
      test_checks_from = checks;
      test_failures_from = failures;
      test_stopped = 0;
      fork
        if (!reset_test_powers_on(current_test))
          power_on();
        wait (test_stopped);
      join_any
      disable fork;
      if (!test_stopped) begin
        if (known_test(current_test)) begin
          // the test's process stops what it forked and left running, so that nothing of it
          // reaches into the next test
          test_serial++;
          wait (test_done_serial == test_serial);
        end else begin
          fail($sformatf("unknown test %s", current_test));
        end
      end
      if (test_list.size() > 1)
        $display("%s: %0d checks, %0d failures, at %t", current_test, checks - test_checks_from,
                 failures - test_failures_from, $time);
      close_test();
    end
    finish_run();
  end

  function automatic void split_names(string list, ref string names[$]);
    int first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > first)
          names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  `SSA_TEST("workload", test_workload)
  `SSA_TEST("gen1", test_gen1)
  `SSA_TEST("overrun", test_overrun)
  `SSA_TEST("hold", test_hold)
  `SSA_TEST("ncq", test_ncq)
  `SSA_TEST("writes", test_writes)
  `SSA_TEST("full", test_full)
  `SSA_TEST("resets", test_resets)
  `SSA_TEST("cut", test_cut)
  `SSA_TEST("rate", test_rate)
  `SSA_TEST("registers", test_registers)
  `SSA_TEST("flush", test_flush)

  function automatic bit known_test(string name);
    case (name)
      "workload", "gen1", "overrun", "hold", "ncq", "writes", "full", "resets", "cut", "rate",
      "registers", "flush":
        return 1;
      default:
        return link_test_known(name) || replay_test_known(name) || reset_test_known(name);
    endcase
  endfunction

  function automatic void close_test();
    if (failures > test_failures_from)
      failed_tests.push_back(current_test);
    test_failures_from = failures;
  endfunction

  // back to the state at time zero: resets asserted, clocks stopped low, models and bench state
  // cleared, then the clocks start again from a new origin
  task automatic restart_bench();
    lclk_reset_n = 0;
    emu_reset_n = 0;
    hresetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    emu_stop = 0;
    hclk_from_scan = 0;
    drive_gen2 = 0;
    clock_origin = $ceil($realtime + 2.0 * period_ns) + 50.0;
    #(clock_origin - 20.0 - $realtime);

    // port states and models
    for (int p = 0; p < PORTS; p++)
      earlier_fises += ports[p].d2h_frames;
    drop_ports();
    tag_count = 32;

    // bench state
    drive_on_gen2 = 0;
    pclk_g2_edges = 0;
    shortest_change = 1.0e9;
    change_watch = 0;
    lclk_reset_cycles = 0;
    emu_reset_cycles = 0;
    lclk_reset_watch = 0;
    last_wait_cycles = 0;
    flush_rounds = 0;
    for (int p = 0; p < PORTS; p++) begin
      last_change[p] = 0.0;
      port_frame_open[p] = 0;
      reset_offered[p] = 0;
      reset_offered_beat[p] = 'x;
      reset_beats[p] = 0;
      reset_closing[p] = 0;
    end

    // bus model, which a stopped process may have left mid-transfer
    u_ahb.busy = 0;
    u_ahb.wait_cycles = 0;
    u_ahb.wait_limit = 24;
    u_ahb.idle();
    #(clock_origin - $realtime);
  endtask

  // a test ends at its 40th failure, and the run goes on with the next
  always @(posedge hclk)
    if (failures - test_failures_from >= 40)
      test_stopped = 1;

  task automatic finish_run();
    int fises;
    string failed;
    if (finished)
      return;
    finished = 1;
    fises = earlier_fises;
    for (int p = 0; p < PORTS; p++)
      if (ports[p] != null)
        fises += ports[p].d2h_frames;
    $display("%s: %0d checks, %0d failures, %0d FISes to the emulator, at %t", test_name, checks, failures,
             fises, $time);
    if (failures > 0) begin
      close_test();
      foreach (failed_tests[i])
        failed = i == 0 ? failed_tests[i] : {failed, ",", failed_tests[i]};
      $display("BENCH FAIL %s", failed_tests.size() ? failed : test_name);
      $error("%0d checks failed", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
