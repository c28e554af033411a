module harleston_ssa #(
  parameter int TAG_COUNT = 10
) (
  input  logic        pclk_g2,
  input  logic        pclk_g1,
  input  logic        emu_clk,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        lclk_reset_n,
  input  logic        emu_reset_n,
  input  logic        hresetn,
  input  logic        test_mode,

  // the scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  input  logic [15:0] phy_rx_data_0,
  input  logic [1:0]  phy_rx_k_0,
  input  logic [3:0]  phy_rx_status_0,
  output logic [15:0] phy_tx_data_0,
  output logic [1:0]  phy_tx_k_0,
  output logic [2:0]  phy_tx_control_0,
  input  logic [15:0] phy_rx_data_1,
  input  logic [1:0]  phy_rx_k_1,
  input  logic [3:0]  phy_rx_status_1,
  output logic [15:0] phy_tx_data_1,
  output logic [1:0]  phy_tx_k_1,
  output logic [2:0]  phy_tx_control_1,
  input  logic [15:0] phy_rx_data_2,
  input  logic [1:0]  phy_rx_k_2,
  input  logic [3:0]  phy_rx_status_2,
  output logic [15:0] phy_tx_data_2,
  output logic [1:0]  phy_tx_k_2,
  output logic [2:0]  phy_tx_control_2,
  input  logic [15:0] phy_rx_data_3,
  input  logic [1:0]  phy_rx_k_3,
  input  logic [3:0]  phy_rx_status_3,
  output logic [15:0] phy_tx_data_3,
  output logic [1:0]  phy_tx_k_3,
  output logic [2:0]  phy_tx_control_3,

  input  logic [31:0] fis_h2d_data_0,
  input  logic        fis_h2d_valid_0,
  input  logic        fis_h2d_last_0,
  output logic        fis_h2d_ready_0,
  output logic [1:0]  fis_h2d_status_0,
  output logic        fis_h2d_status_valid_0,
  output logic [31:0] fis_d2h_data_0,
  output logic        fis_d2h_valid_0,
  output logic        fis_d2h_last_0,
  output logic        fis_d2h_error_0,
  input  logic        fis_d2h_ready_0,

  input  logic [31:0] fis_h2d_data_1,
  input  logic        fis_h2d_valid_1,
  input  logic        fis_h2d_last_1,
  output logic        fis_h2d_ready_1,
  output logic [1:0]  fis_h2d_status_1,
  output logic        fis_h2d_status_valid_1,
  output logic [31:0] fis_d2h_data_1,
  output logic        fis_d2h_valid_1,
  output logic        fis_d2h_last_1,
  output logic        fis_d2h_error_1,
  input  logic        fis_d2h_ready_1,

  input  logic [31:0] fis_h2d_data_2,
  input  logic        fis_h2d_valid_2,
  input  logic        fis_h2d_last_2,
  output logic        fis_h2d_ready_2,
  output logic [1:0]  fis_h2d_status_2,
  output logic        fis_h2d_status_valid_2,
  output logic [31:0] fis_d2h_data_2,
  output logic        fis_d2h_valid_2,
  output logic        fis_d2h_last_2,
  output logic        fis_d2h_error_2,
  input  logic        fis_d2h_ready_2,

  input  logic [31:0] fis_h2d_data_3,
  input  logic        fis_h2d_valid_3,
  input  logic        fis_h2d_last_3,
  output logic        fis_h2d_ready_3,
  output logic [1:0]  fis_h2d_status_3,
  output logic        fis_h2d_status_valid_3,
  output logic [31:0] fis_d2h_data_3,
  output logic        fis_d2h_valid_3,
  output logic        fis_d2h_last_3,
  output logic        fis_d2h_error_3,
  input  logic        fis_d2h_ready_3,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  // each beat is decoded alone and protection is not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp
);

  // clocks and resets
  logic lclk_port;
  logic lclk_core;
  logic emu_clk_root;
  logic hclk_root;
  logic lclk_rst_n;
  logic emu_rst_n;
  logic rate_select;
  logic leg_live_g2;
  logic leg_live_g1;

  // pins per lane and port
  logic [3:0][15:0] phy_rx_data;
  logic [3:0][1:0]  phy_rx_k;
  logic [3:0][3:0]  phy_rx_status;
  logic [3:0][15:0] phy_tx_data;
  logic [3:0][1:0]  phy_tx_k;
  logic [3:0][2:0]  phy_tx_control;
  logic [3:0][31:0] fis_h2d_data;
  logic [3:0]       fis_h2d_valid;
  logic [3:0]       fis_h2d_last;
  logic [3:0]       fis_h2d_ready;
  logic [3:0][1:0]  fis_h2d_status;
  logic [3:0]       fis_h2d_status_valid;
  logic [3:0][31:0] fis_d2h_data;
  logic [3:0]       fis_d2h_valid;
  logic [3:0]       fis_d2h_last;
  logic [3:0]       fis_d2h_error;
  logic [3:0]       fis_d2h_ready;

  // phy port to link
  logic [3:0][15:0] rx_data;
  logic [3:0][1:0]  rx_k;
  logic [3:0][3:0]  rx_status;
  logic [3:0][15:0] tx_data;
  logic [3:0][1:0]  tx_k;
  logic [3:0][2:0]  tx_control;

  // link to engine
  logic [3:0]       rx_valid;
  logic [3:0]       rx_ready;
  logic [3:0][31:0] rx_dword;
  logic [3:0]       rx_first;
  logic [3:0]       rx_last;
  logic [3:0][1:0]  rx_end_status;
  logic [3:0]       rx_hold;

  // host frames
  logic [3:0]       tx_valid;
  logic [3:0]       tx_ready;
  logic [3:0][31:0] tx_dword;
  logic [3:0]       tx_last;
  logic [3:0]       tx_first;
  logic [3:0]       tx_abort;
  logic [3:0]       tx_result_valid;
  logic [3:0][1:0]  tx_result;
  logic [3:0]       host_valid;

  // replay stream
  logic [3:0]       d2h_valid;
  logic [3:0]       d2h_ready;
  logic [3:0][31:0] d2h_dword;
  logic [3:0]       d2h_last;
  logic [3:0]       d2h_error;
  logic [3:0]       emu_flush;

  // page buffer
  logic [3:0]       alloc_req;
  logic [3:0]       alloc_grant;
  logic [3:0][5:0]  alloc_page;
  logic [3:0][5:0]  pages_held;
  logic [3:0]       wr_valid;
  logic [3:0]       wr_ready;
  logic [3:0][5:0]  wr_page;
  logic [3:0][5:0]  wr_word;
  logic [3:0][63:0] wr_data;
  logic [3:0][1:0]  wr_mask;
  logic [3:0]       wr_done;
  logic [3:0]       link_wr_valid;
  logic [3:0][5:0]  link_wr_page;
  logic [3:0][5:0]  link_wr_next;
  logic [3:0][5:0]  link_rd_page;
  logic [3:0][5:0]  link_rd_next;
  logic [3:0]       rd_valid;
  logic [3:0]       rd_ready;
  logic [3:0][5:0]  rd_page;
  logic [3:0][5:0]  rd_word;
  logic [3:0]       rd_data_valid;
  logic [3:0][63:0] rd_data;
  logic [3:0]       free_valid;
  logic [3:0][5:0]  free_page;

  // settings and events
  logic [3:0]       link_enable;
  logic [3:0][2:0]  tx_control_sw;
  logic [3:0][5:0]  quota;
  logic [3:0]       link_up;
  logic [3:0][3:0]  link_state;
  logic [3:0]       ev_rx_good;
  logic [3:0]       ev_rx_crc_error;
  logic [3:0]       ev_hold_sent;
  logic [3:0]       ev_dropped_long;
  logic [3:0]       ev_bad_tag;
  logic [3:0]       ev_lost_fis;
  logic [3:0]       ev_abandoned_fis;

  // register handshake
  logic             reg_request;
  logic             reg_write;
  logic [9:0]       reg_address;
  logic [31:0]      reg_wdata;
  logic             reg_acknowledge;
  logic [31:0]      reg_rdata;

  assign scan_out = '0;

  // pins to lane and port arrays
  assign phy_rx_data[0]   = phy_rx_data_0;
  assign phy_rx_k[0]      = phy_rx_k_0;
  assign phy_rx_status[0] = phy_rx_status_0;
  assign phy_tx_data_0    = phy_tx_data[0];
  assign phy_tx_k_0       = phy_tx_k[0];
  assign phy_tx_control_0 = phy_tx_control[0];

  assign phy_rx_data[1]   = phy_rx_data_1;
  assign phy_rx_k[1]      = phy_rx_k_1;
  assign phy_rx_status[1] = phy_rx_status_1;
  assign phy_tx_data_1    = phy_tx_data[1];
  assign phy_tx_k_1       = phy_tx_k[1];
  assign phy_tx_control_1 = phy_tx_control[1];

  assign phy_rx_data[2]   = phy_rx_data_2;
  assign phy_rx_k[2]      = phy_rx_k_2;
  assign phy_rx_status[2] = phy_rx_status_2;
  assign phy_tx_data_2    = phy_tx_data[2];
  assign phy_tx_k_2       = phy_tx_k[2];
  assign phy_tx_control_2 = phy_tx_control[2];

  assign phy_rx_data[3]   = phy_rx_data_3;
  assign phy_rx_k[3]      = phy_rx_k_3;
  assign phy_rx_status[3] = phy_rx_status_3;
  assign phy_tx_data_3    = phy_tx_data[3];
  assign phy_tx_k_3       = phy_tx_k[3];
  assign phy_tx_control_3 = phy_tx_control[3];

  assign fis_h2d_data[0]         = fis_h2d_data_0;
  assign fis_h2d_valid[0]        = fis_h2d_valid_0;
  assign fis_h2d_last[0]         = fis_h2d_last_0;
  assign fis_h2d_ready_0         = fis_h2d_ready[0];
  assign fis_h2d_status_0        = fis_h2d_status[0];
  assign fis_h2d_status_valid_0  = fis_h2d_status_valid[0];
  assign fis_d2h_data_0          = fis_d2h_data[0];
  assign fis_d2h_valid_0         = fis_d2h_valid[0];
  assign fis_d2h_last_0          = fis_d2h_last[0];
  assign fis_d2h_error_0         = fis_d2h_error[0];
  assign fis_d2h_ready[0]        = fis_d2h_ready_0;

  assign fis_h2d_data[1]         = fis_h2d_data_1;
  assign fis_h2d_valid[1]        = fis_h2d_valid_1;
  assign fis_h2d_last[1]         = fis_h2d_last_1;
  assign fis_h2d_ready_1         = fis_h2d_ready[1];
  assign fis_h2d_status_1        = fis_h2d_status[1];
  assign fis_h2d_status_valid_1  = fis_h2d_status_valid[1];
  assign fis_d2h_data_1          = fis_d2h_data[1];
  assign fis_d2h_valid_1         = fis_d2h_valid[1];
  assign fis_d2h_last_1          = fis_d2h_last[1];
  assign fis_d2h_error_1         = fis_d2h_error[1];
  assign fis_d2h_ready[1]        = fis_d2h_ready_1;

  assign fis_h2d_data[2]         = fis_h2d_data_2;
  assign fis_h2d_valid[2]        = fis_h2d_valid_2;
  assign fis_h2d_last[2]         = fis_h2d_last_2;
  assign fis_h2d_ready_2         = fis_h2d_ready[2];
  assign fis_h2d_status_2        = fis_h2d_status[2];
  assign fis_h2d_status_valid_2  = fis_h2d_status_valid[2];
  assign fis_d2h_data_2          = fis_d2h_data[2];
  assign fis_d2h_valid_2         = fis_d2h_valid[2];
  assign fis_d2h_last_2          = fis_d2h_last[2];
  assign fis_d2h_error_2         = fis_d2h_error[2];
  assign fis_d2h_ready[2]        = fis_d2h_ready_2;

  assign fis_h2d_data[3]         = fis_h2d_data_3;
  assign fis_h2d_valid[3]        = fis_h2d_valid_3;
  assign fis_h2d_last[3]         = fis_h2d_last_3;
  assign fis_h2d_ready_3         = fis_h2d_ready[3];
  assign fis_h2d_status_3        = fis_h2d_status[3];
  assign fis_h2d_status_valid_3  = fis_h2d_status_valid[3];
  assign fis_d2h_data_3          = fis_d2h_data[3];
  assign fis_d2h_valid_3         = fis_d2h_valid[3];
  assign fis_d2h_last_3          = fis_d2h_last[3];
  assign fis_d2h_error_3         = fis_d2h_error[3];
  assign fis_d2h_ready[3]        = fis_d2h_ready_3;

  // lclk
  ssa_clock_mux u_clock_mux (
    .pclk_g2      (pclk_g2),
    .pclk_g1      (pclk_g1),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .lclk_reset_n (lclk_reset_n),
    .rate_select  (rate_select),
    .lclk_port    (lclk_port),
    .lclk_core    (lclk_core),
    .leg_live_g2  (leg_live_g2),
    .leg_live_g1  (leg_live_g1)
  );

  // emulator and ahb roots
  ssa_clock_mux2 u_emu_clock_root (
    .clk_0   (emu_clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (emu_clk_root)
  );

  ssa_clock_mux2 u_host_clock_root (
    .clk_0   (hclk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (hclk_root)
  );

  // domain resets
  ssa_reset_sync u_reset_sync_lclk (
    .clk       (lclk_core),
    .rst_in_n  (lclk_reset_n),
    .test_mode (test_mode),
    .rst_out_n (lclk_rst_n)
  );

  ssa_reset_sync u_reset_sync_emu (
    .clk       (emu_clk_root),
    .rst_in_n  (emu_reset_n),
    .test_mode (test_mode),
    .rst_out_n (emu_rst_n)
  );

  // lanes and ports
  for (genvar n = 0; n < 4; n++) begin : g_port
    ssa_phy_port u_phy_port (
      .clk_port       (lclk_port),
      .rst_n          (lclk_rst_n),
      .rx_data_pin    (phy_rx_data[n]),
      .rx_k_pin       (phy_rx_k[n]),
      .rx_status_pin  (phy_rx_status[n]),
      .tx_data_pin    (phy_tx_data[n]),
      .tx_k_pin       (phy_tx_k[n]),
      .tx_control_pin (phy_tx_control[n]),
      .rx_data        (rx_data[n]),
      .rx_k           (rx_k[n]),
      .rx_status      (rx_status[n]),
      .tx_data        (tx_data[n]),
      .tx_k           (tx_k[n]),
      .tx_control     (tx_control[n])
    );

    ssa_link_pipe u_link_pipe (
      .clk             (lclk_core),
      .rst_n           (lclk_rst_n),
      .rx_data         (rx_data[n]),
      .rx_k            (rx_k[n]),
      .rx_status       (rx_status[n]),
      .tx_data         (tx_data[n]),
      .tx_k            (tx_k[n]),
      .tx_control      (tx_control[n]),
      .link_enable     (link_enable[n]),
      .tx_control_sw   (tx_control_sw[n]),
      .link_up         (link_up[n]),
      .link_state      (link_state[n]),
      .rx_valid        (rx_valid[n]),
      .rx_ready        (rx_ready[n]),
      .rx_dword        (rx_dword[n]),
      .rx_first        (rx_first[n]),
      .rx_last         (rx_last[n]),
      .rx_end_status   (rx_end_status[n]),
      .rx_hold         (rx_hold[n]),
      .tx_valid        (tx_valid[n]),
      .tx_ready        (tx_ready[n]),
      .tx_dword        (tx_dword[n]),
      .tx_last         (tx_last[n]),
      .tx_abort        (tx_abort[n]),
      .tx_result_valid (tx_result_valid[n]),
      .tx_result       (tx_result[n]),
      .ev_rx_good      (ev_rx_good[n]),
      .ev_rx_crc_error (ev_rx_crc_error[n]),
      .ev_hold_sent    (ev_hold_sent[n])
    );

    assign host_valid[n] = tx_valid[n] & tx_ready[n];

    ssa_port_engine #(
      .TAG_COUNT (TAG_COUNT)
    ) u_port_engine (
      .clk              (lclk_core),
      .rst_n            (lclk_rst_n),
      .rx_valid         (rx_valid[n]),
      .rx_ready         (rx_ready[n]),
      .rx_dword         (rx_dword[n]),
      .rx_first         (rx_first[n]),
      .rx_last          (rx_last[n]),
      .rx_end_status    (rx_end_status[n]),
      .rx_hold          (rx_hold[n]),
      .host_valid       (host_valid[n]),
      .host_dword       (tx_dword[n]),
      .host_first       (tx_first[n]),
      .alloc_req        (alloc_req[n]),
      .alloc_grant      (alloc_grant[n]),
      .alloc_page       (alloc_page[n]),
      .wr_valid         (wr_valid[n]),
      .wr_ready         (wr_ready[n]),
      .wr_page          (wr_page[n]),
      .wr_word          (wr_word[n]),
      .wr_data          (wr_data[n]),
      .wr_mask          (wr_mask[n]),
      .wr_done          (wr_done[n]),
      .link_wr_valid    (link_wr_valid[n]),
      .link_wr_page     (link_wr_page[n]),
      .link_wr_next     (link_wr_next[n]),
      .link_rd_page     (link_rd_page[n]),
      .link_rd_next     (link_rd_next[n]),
      .rd_valid         (rd_valid[n]),
      .rd_ready         (rd_ready[n]),
      .rd_page          (rd_page[n]),
      .rd_word          (rd_word[n]),
      .rd_data_valid    (rd_data_valid[n]),
      .rd_data          (rd_data[n]),
      .free_valid       (free_valid[n]),
      .free_page        (free_page[n]),
      .d2h_valid        (d2h_valid[n]),
      .d2h_ready        (d2h_ready[n]),
      .d2h_dword        (d2h_dword[n]),
      .d2h_last         (d2h_last[n]),
      .d2h_error        (d2h_error[n]),
      .emu_flush        (emu_flush[n]),
      .quota            (quota[n]),
      .pages_held       (pages_held[n]),
      .ev_dropped_long  (ev_dropped_long[n]),
      .ev_bad_tag       (ev_bad_tag[n]),
      .ev_lost_fis      (ev_lost_fis[n]),
      .ev_abandoned_fis (ev_abandoned_fis[n])
    );

    ssa_d2h_bridge u_d2h_bridge (
      .lclk            (lclk_core),
      .lclk_rst_n      (lclk_rst_n),
      .emu_clk         (emu_clk_root),
      .emu_rst_n       (emu_rst_n),
      .d2h_valid       (d2h_valid[n]),
      .d2h_ready       (d2h_ready[n]),
      .d2h_dword       (d2h_dword[n]),
      .d2h_last        (d2h_last[n]),
      .d2h_error       (d2h_error[n]),
      .emu_flush       (emu_flush[n]),
      .fis_d2h_valid   (fis_d2h_valid[n]),
      .fis_d2h_ready   (fis_d2h_ready[n]),
      .fis_d2h_data    (fis_d2h_data[n]),
      .fis_d2h_last    (fis_d2h_last[n]),
      .fis_d2h_error   (fis_d2h_error[n])
    );

    ssa_h2d_bridge u_h2d_bridge (
      .lclk                 (lclk_core),
      .lclk_rst_n           (lclk_rst_n),
      .emu_clk              (emu_clk_root),
      .emu_rst_n            (emu_rst_n),
      .fis_h2d_data         (fis_h2d_data[n]),
      .fis_h2d_valid        (fis_h2d_valid[n]),
      .fis_h2d_last         (fis_h2d_last[n]),
      .fis_h2d_ready        (fis_h2d_ready[n]),
      .fis_h2d_status       (fis_h2d_status[n]),
      .fis_h2d_status_valid (fis_h2d_status_valid[n]),
      .tx_valid             (tx_valid[n]),
      .tx_ready             (tx_ready[n]),
      .tx_dword             (tx_dword[n]),
      .tx_last              (tx_last[n]),
      .tx_first             (tx_first[n]),
      .tx_abort             (tx_abort[n]),
      .tx_result_valid      (tx_result_valid[n]),
      .tx_result            (tx_result[n])
    );
  end

  // page buffer
  ssa_page_buffer u_page_buffer (
    .clk           (lclk_core),
    .rst_n         (lclk_rst_n),
    .alloc_req     (alloc_req),
    .alloc_grant   (alloc_grant),
    .alloc_page    (alloc_page),
    .pages_held    (pages_held),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_page       (wr_page),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .wr_mask       (wr_mask),
    .wr_done       (wr_done),
    .link_wr_valid (link_wr_valid),
    .link_wr_page  (link_wr_page),
    .link_wr_next  (link_wr_next),
    .link_rd_page  (link_rd_page),
    .link_rd_next  (link_rd_next),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_page       (rd_page),
    .rd_word       (rd_word),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .free_valid    (free_valid),
    .free_page     (free_page)
  );

  // registers
  ssa_ahb_slave #(
    .TAG_COUNT (TAG_COUNT)
  ) u_ahb_slave (
    .hclk            (hclk_root),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .lclk_rst_n      (lclk_rst_n),
    .emu_rst_n       (emu_rst_n),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_rdata       (ahb_rdata),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_acknowledge (reg_acknowledge),
    .reg_rdata       (reg_rdata)
  );

  ssa_settings u_settings (
    .clk              (lclk_core),
    .rst_n            (lclk_rst_n),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_wdata        (reg_wdata),
    .reg_acknowledge  (reg_acknowledge),
    .reg_rdata        (reg_rdata),
    .leg_live_g2      (leg_live_g2),
    .leg_live_g1      (leg_live_g1),
    .rate_select      (rate_select),
    .link_enable      (link_enable),
    .tx_control_sw    (tx_control_sw),
    .quota            (quota),
    .phy_status       (rx_status),
    .link_up          (link_up),
    .link_state       (link_state),
    .pages_held       (pages_held),
    .ev_rx_good       (ev_rx_good),
    .ev_rx_crc_error  (ev_rx_crc_error),
    .ev_hold_sent     (ev_hold_sent),
    .tx_result_valid  (tx_result_valid),
    .tx_result        (tx_result),
    .ev_dropped_long  (ev_dropped_long),
    .ev_bad_tag       (ev_bad_tag),
    .ev_lost_fis      (ev_lost_fis),
    .ev_abandoned_fis (ev_abandoned_fis)
  );

endmodule
