`timescale 1ns/1ps

module rate_switch_tb;

  `include "dut_signals.svh"
  `include "ahb_master.svh"

  localparam int          SWITCHES   = 4;
  localparam realtime     MIN_PHASE  = 3.3;
  localparam logic [31:0] ALIGN      = 32'h7B4A4ABC;
  localparam logic [31:0] CONT       = 32'h9999AA7C;
  localparam logic [31:0] EOF        = 32'hD5D5B57C;
  localparam logic [31:0] HOLD       = 32'hD5D5AA7C;
  localparam logic [31:0] HOLDA      = 32'h9595AA7C;
  localparam logic [31:0] R_ERR      = 32'h5656B57C;
  localparam logic [31:0] R_IP       = 32'h5555B57C;
  localparam logic [31:0] R_OK       = 32'h3535B57C;
  localparam logic [31:0] R_RDY      = 32'h4A4A957C;
  localparam logic [31:0] SOF        = 32'h3737B57C;
  localparam logic [31:0] SYNC       = 32'hB5B5957C;
  localparam logic [31:0] WTRM       = 32'h5858B57C;
  localparam logic [31:0] X_RDY      = 32'h5757B57C;
  localparam logic [31:0] CRC_SEED   = 32'h52325032;

  logic lclk_core_root;
  logic lclk_port_root;

  `include "rate_switch_probes.svh"

  assign ahb_ready = ahb_readyout;

  // clocks
  initial begin
    pclk_g2 = 1'b0;
    forever #3.333 pclk_g2 = ~pclk_g2;
  end

  // pclk_g1 is pclk_g2 halved, but lagging by 5 ns, so that any overlap of
  // the two legs shows as a short phase at the roots.
  initial pclk_g1 = 1'b0;
  always @(posedge pclk_g2) pclk_g1 <= #5.0 ~pclk_g1;

  initial begin
    emu_clk = 1'b0;
    #1.7;
    forever #10.0 emu_clk = ~emu_clk;
  end

  initial begin
    hclk = 1'b0;
    #0.9;
    forever #5.0 hclk = ~hclk;
  end

  // sata words
  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [31:0] dword);
    crc = crc ^ dword;
    for (int i = 0; i < 32; i++)
      crc = crc[31] ? {crc[30:0], 1'b0} ^ 32'h04C11DB7 : {crc[30:0], 1'b0};
    return crc;
  endfunction

  // the mask's bit i is the top state bit after i steps
  function automatic logic [31:0] scrambler_mask(inout logic [15:0] state);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = state[15];
      state = state[15] ? {state[14:0], 1'b0} ^ 16'hA011 : {state[14:0], 1'b0};
    end
    return mask;
  endfunction

  // phases at both roots
  realtime core_edge;
  realtime port_edge;
  realtime core_min [2];
  realtime port_min [2];
  realtime core_min_at [2];
  realtime port_min_at [2];
  int      core_count [2];
  int      port_count [2];
  int      core_short;
  int      port_short;
  int      core_unknown;
  int      port_unknown;
  bit      measuring;

  initial begin
    core_min = '{1.0e9, 1.0e9};
    port_min = '{1.0e9, 1.0e9};
  end

  // index 0 is a high phase, ending on a fall
  always @(lclk_core_root) begin
    if (measuring) begin
      if ($isunknown(lclk_core_root)) begin
        core_unknown++;
      end else if (core_edge > 0.0) begin
        int kind;
        realtime width;
        kind  = lclk_core_root ? 1 : 0;
        width = $realtime - core_edge;
        core_count[kind]++;
        if (width < core_min[kind]) begin
          core_min[kind]    = width;
          core_min_at[kind] = $realtime;
        end
        if (width < MIN_PHASE) begin
          core_short++;
          if (core_short <= 5)
            $display("RATE short %s phase of %0.3f ns at lclk_core root ending %0.3f ns",
                     kind ? "low" : "high", width, $realtime);
        end
      end
    end
    core_edge = $realtime;
  end

  always @(lclk_port_root) begin
    if (measuring) begin
      if ($isunknown(lclk_port_root)) begin
        port_unknown++;
      end else if (port_edge > 0.0) begin
        int kind;
        realtime width;
        kind  = lclk_port_root ? 1 : 0;
        width = $realtime - port_edge;
        port_count[kind]++;
        if (width < port_min[kind]) begin
          port_min[kind]    = width;
          port_min_at[kind] = $realtime;
        end
        if (width < MIN_PHASE) begin
          port_short++;
          if (port_short <= 5)
            $display("RATE short %s phase of %0.3f ns at lclk_port root ending %0.3f ns",
                     kind ? "low" : "high", width, $realtime);
        end
      end
    end
    port_edge = $realtime;
  end

  // drive on lane 0, clocked by the live word clock
  typedef enum {
    DRIVE_IDLE,
    DRIVE_X_RDY,
    DRIVE_SOF,
    DRIVE_DATA,
    DRIVE_CRC,
    DRIVE_EOF,
    DRIVE_WTRM,
    HOST_R_RDY,
    HOST_R_IP,
    HOST_RESULT
  } drive_state_t;

  drive_state_t drive_state;
  logic [31:0]  drive_fis [$];
  bit           drive_request;
  bit           drive_finished;
  logic [31:0]  drive_result;
  int           drive_index;
  logic [31:0]  drive_crc;
  logic [15:0]  drive_scrambler;
  logic [31:0]  drive_dword;
  bit           drive_primitive;
  bit           word_phase;

  logic [31:0]  host_fis [$];
  bit           host_finished;
  bit           host_crc_good;
  logic [15:0]  host_scrambler;

  logic [31:0]  seen_primitive;
  bit           seen_cont;
  bit           seen_in_frame;
  logic [15:0]  tx_first_word;
  bit           tx_first_is_primitive;
  bit           tx_word_phase;

  initial begin
    drive_state    = DRIVE_IDLE;
    seen_primitive = ALIGN;
  end

  always @(negedge lclk_port_root) begin
    if (!word_phase) begin
      drive_primitive = 1'b1;
      case (drive_state)
        DRIVE_IDLE: begin
          drive_dword = SYNC;
          if (seen_primitive == X_RDY) begin
            drive_state = HOST_R_RDY;
            drive_dword = R_RDY;
          end else if (drive_request && seen_primitive == SYNC) begin
            drive_state = DRIVE_X_RDY;
            drive_dword = X_RDY;
          end
        end

        DRIVE_X_RDY: begin
          drive_dword = X_RDY;
          if (seen_primitive == R_RDY) begin
            drive_state = DRIVE_SOF;
            drive_dword = SOF;
            drive_index = 0;
            drive_crc   = CRC_SEED;
            drive_scrambler = 16'hFFFF;
          end
        end

        DRIVE_SOF, DRIVE_DATA: begin
          drive_dword     = drive_fis[drive_index] ^ scrambler_mask(drive_scrambler);
          drive_crc       = crc_next(drive_crc, drive_fis[drive_index]);
          drive_primitive = 1'b0;
          drive_index++;
          drive_state = drive_index == drive_fis.size() ? DRIVE_CRC : DRIVE_DATA;
        end

        DRIVE_CRC: begin
          drive_dword     = drive_crc ^ scrambler_mask(drive_scrambler);
          drive_primitive = 1'b0;
          drive_state     = DRIVE_EOF;
        end

        DRIVE_EOF: begin
          drive_dword = EOF;
          drive_state = DRIVE_WTRM;
        end

        DRIVE_WTRM: begin
          drive_dword = WTRM;
          if (seen_primitive == R_OK || seen_primitive == R_ERR) begin
            drive_result   = seen_primitive;
            drive_finished = 1'b1;
            drive_request  = 1'b0;
            drive_state    = DRIVE_IDLE;
            drive_dword    = SYNC;
          end
        end

        HOST_R_RDY: begin
          drive_dword = R_RDY;
          if (seen_in_frame)
            drive_state = HOST_R_IP;
        end

        HOST_R_IP: begin
          drive_dword = R_IP;
          if (!seen_in_frame && host_finished)
            drive_state = HOST_RESULT;
        end

        HOST_RESULT: begin
          drive_dword = host_crc_good ? R_OK : R_ERR;
          if (seen_primitive == SYNC) begin
            drive_state = DRIVE_IDLE;
            drive_dword = SYNC;
          end
        end

        default: drive_dword = SYNC;
      endcase
      phy_rx_data_0 = drive_dword[15:0];
      phy_rx_k_0    = {1'b0, drive_primitive};
    end else begin
      phy_rx_data_0 = drive_dword[31:16];
      phy_rx_k_0    = 2'b00;
    end
    word_phase = ~word_phase;
  end

  // adapter's words on lane 0
  always @(negedge lclk_port_root) begin
    logic [31:0] dword;
    if (phy_tx_k_0[0] === 1'b1) begin
      tx_first_word         = phy_tx_data_0;
      tx_first_is_primitive = 1'b1;
      tx_word_phase         = 1'b1;
    end else if (!tx_word_phase) begin
      tx_first_word         = phy_tx_data_0;
      tx_first_is_primitive = 1'b0;
      tx_word_phase         = 1'b1;
    end else begin
      dword         = {phy_tx_data_0, tx_first_word};
      tx_word_phase = 1'b0;
      if (tx_first_is_primitive) begin
        if (dword == CONT) begin
          seen_cont = 1'b1;
        end else if (dword != ALIGN) begin
          seen_cont      = 1'b0;
          seen_primitive = dword;
          if (dword == SOF) begin
            seen_in_frame  = 1'b1;
            host_finished  = 1'b0;
            host_scrambler = 16'hFFFF;
            host_fis.delete();
          end else if (dword == EOF && seen_in_frame) begin
            logic [31:0] crc;
            seen_in_frame = 1'b0;
            crc = CRC_SEED;
            for (int i = 0; i + 1 < host_fis.size(); i++)
              crc = crc_next(crc, host_fis[i]);
            host_crc_good = host_fis.size() > 1 && crc == host_fis[host_fis.size() - 1];
            host_finished = 1'b1;
          end
        end
      end else if (seen_in_frame && !seen_cont) begin
        host_fis.push_back(dword ^ scrambler_mask(host_scrambler));
      end
    end
  end

  // emulator side of port 0
  logic [31:0] d2h_received [$];
  bit          d2h_last_seen;
  bit          d2h_error_seen;
  bit          status_seen;
  logic [1:0]  status_value;

  always @(posedge emu_clk) begin
    if (fis_d2h_valid_0 === 1'b1 && fis_d2h_ready_0) begin
      d2h_received.push_back(fis_d2h_data_0);
      if (fis_d2h_last_0) begin
        d2h_last_seen  = 1'b1;
        d2h_error_seen = fis_d2h_error_0;
      end
    end
    if (fis_h2d_status_valid_0 === 1'b1) begin
      status_seen  = 1'b1;
      status_value = fis_h2d_status_0;
    end
  end

  task automatic send_host_fis(input logic [31:0] fis [$]);
    for (int i = 0; i < fis.size(); i++) begin
      @(posedge emu_clk);
      #1;
      fis_h2d_valid_0 = 1'b1;
      fis_h2d_data_0  = fis[i];
      fis_h2d_last_0  = i == fis.size() - 1;
      do @(posedge emu_clk); while (fis_h2d_ready_0 !== 1'b1);
      #1;
      fis_h2d_valid_0 = 1'b0;
      fis_h2d_last_0  = 1'b0;
    end
  endtask

  // one frame each way, each checked end to end
  task automatic exchange_frames(input string label, input int seed);
    logic [31:0] device_fis [$];
    logic [31:0] host_command [$];
    realtime     started;
    bit          rx_clean;
    bit          tx_clean;

    device_fis   = '{32'h00504034 ^ (seed << 24), 32'h00A00000 + seed, 32'h00000001, 32'h00000000, 32'h00000007};
    host_command = '{32'h00258027 ^ (seed << 24), 32'h40000000 + seed, 32'h00000000, 32'h00000008, 32'h00000000};

    d2h_received.delete();
    d2h_last_seen  = 1'b0;
    drive_fis      = device_fis;
    drive_finished = 1'b0;
    drive_request  = 1'b1;
    started = $realtime;
    while (!(drive_finished && d2h_last_seen) && $realtime - started < 20000.0)
      #10;
    rx_clean = drive_finished && drive_result == R_OK && d2h_last_seen && !d2h_error_seen
               && d2h_received == device_fis;
    $display("RATE frame %s drive %s result %s, %0d dwords to the emulator %s, error %b",
             label, rx_clean ? "clean" : "bad",
             !drive_finished ? "none" : drive_result == R_OK ? "R_OK" : "R_ERR",
             d2h_received.size(), d2h_received == device_fis ? "equal" : "different", d2h_error_seen);

    status_seen   = 1'b0;
    host_finished = 1'b0;
    started = $realtime;
    send_host_fis(host_command);
    while (!status_seen && $realtime - started < 20000.0)
      #10;
    tx_clean = status_seen && status_value == 2'b00 && host_finished && host_crc_good
               && host_fis.size() == host_command.size() + 1
               && host_fis[0:host_command.size() - 1] == host_command;
    $display("RATE frame %s host %s status %s, crc %s, %0d dwords at the drive",
             label, tx_clean ? "clean" : "bad", status_seen ? $sformatf("%b", status_value) : "none",
             host_crc_good ? "good" : "bad", host_fis.size() == 0 ? 0 : host_fis.size() - 1);
  endtask

  task automatic switch_rate(input int number, input logic gen2);
    logic [31:0] rdata;
    logic        error;
    realtime     started;
    started = $realtime;
    ahb_write_word(12'h008, {31'd0, gen2}, error);
    do begin
      #200;
      ahb_read_word(12'h00C, rdata, error);
    end while (rdata[1:0] !== {~gen2, gen2} && $realtime - started < 20000.0);
    $display("RATE switch %0d to %s legs %b after %0.0f ns error %b",
             number, gen2 ? "gen2" : "gen1", rdata[1:0], $realtime - started, error);
    #2000;
  endtask

  // stimulus
  initial begin
    logic [31:0] rdata;
    logic        error;
    realtime     started;

    lclk_reset_n = 1'b0;
    emu_reset_n  = 1'b0;
    hresetn      = 1'b0;
    scan_clk     = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    phy_rx_data_0 = SYNC[15:0];
    phy_rx_k_0    = 2'b01;
    {phy_rx_data_1, phy_rx_data_2, phy_rx_data_3} = '0;
    {phy_rx_k_1, phy_rx_k_2, phy_rx_k_3} = '0;
    {phy_rx_status_0, phy_rx_status_1, phy_rx_status_2, phy_rx_status_3} = {4{4'b0001}};
    {fis_h2d_data_0, fis_h2d_data_1, fis_h2d_data_2, fis_h2d_data_3} = '0;
    {fis_h2d_valid_0, fis_h2d_valid_1, fis_h2d_valid_2, fis_h2d_valid_3} = '0;
    {fis_h2d_last_0, fis_h2d_last_1, fis_h2d_last_2, fis_h2d_last_3} = '0;
    {fis_d2h_ready_0, fis_d2h_ready_1, fis_d2h_ready_2, fis_d2h_ready_3} = '1;
    ahb_sel   = 1'b0;
    ahb_addr  = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size  = 3'b010;
    ahb_burst = 3'b000;
    ahb_prot  = 4'b0011;
    ahb_wdata = '0;

    #400;
    lclk_reset_n = 1'b1;
    emu_reset_n  = 1'b1;
    @(posedge hclk);
    #1;
    hresetn   = 1'b1;
    measuring = 1'b1;

    #500;
    ahb_write_word(12'h100, 32'h1, error);
    started = $realtime;
    do begin
      #200;
      ahb_read_word(12'h104, rdata, error);
    end while (rdata[8] !== 1'b1 && $realtime - started < 20000.0);
    $display("RATE link %s after %0.0f ns", rdata[8] === 1'b1 ? "up" : "down", $realtime - started);

    exchange_frames("gen1_before", 0);

    // the links stay idle while the rate changes
    for (int number = 1; number <= SWITCHES; number++) begin
      switch_rate(number, number % 2);
      exchange_frames($sformatf("after_switch_%0d", number), number);
    end

    measuring = 1'b0;
    $display("RATE phases lclk_core high %0d min %0.3f ns at %0.1f ns low %0d min %0.3f ns at %0.1f ns short %0d unknown %0d",
             core_count[0], core_min[0], core_min_at[0], core_count[1], core_min[1], core_min_at[1],
             core_short, core_unknown);
    $display("RATE phases lclk_port high %0d min %0.3f ns at %0.1f ns low %0d min %0.3f ns at %0.1f ns short %0d unknown %0d",
             port_count[0], port_min[0], port_min_at[0], port_count[1], port_min[1], port_min_at[1],
             port_short, port_unknown);
    $display("RATE done");
    $finish;
  end

endmodule
