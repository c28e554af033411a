`timescale 1ns/1ps

module x_check_tb;

  `include "dut_signals.svh"
  `include "ahb_master.svh"

  localparam int     ITEMS         = 31;
  localparam realtime RELEASE_NS   = 400.0;
  localparam realtime SETTLE_NS    = 1000.0;
  localparam realtime WINDOW_NS    = 8000.0;

  string       item_name [ITEMS];
  logic [15:0] item_value [ITEMS];
  realtime     first_unknown [ITEMS];
  logic [15:0] unknown_value [ITEMS];
  bit          judging;
  int          cycles_lclk;
  int          cycles_emu;
  int          cycles_hclk;

  assign ahb_ready = ahb_readyout;

  // clocks
  initial begin
    pclk_g2 = 1'b0;
    forever #3.333 pclk_g2 = ~pclk_g2;
  end

  initial begin
    pclk_g1 = 1'b0;
    forever #6.666 pclk_g1 = ~pclk_g1;
  end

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

  // control outputs
  for (genvar n = 0; n < 4; n++) begin : g_names
    initial begin
      item_name[n * 7 + 0] = $sformatf("phy_tx_k_%0d", n);
      item_name[n * 7 + 1] = $sformatf("phy_tx_control_%0d", n);
      item_name[n * 7 + 2] = $sformatf("fis_h2d_ready_%0d", n);
      item_name[n * 7 + 3] = $sformatf("fis_h2d_status_valid_%0d", n);
      item_name[n * 7 + 4] = $sformatf("fis_d2h_valid_%0d", n);
      item_name[n * 7 + 5] = $sformatf("fis_d2h_last_%0d", n);
      item_name[n * 7 + 6] = $sformatf("fis_d2h_error_%0d", n);
    end
  end

  initial begin
    item_name[28] = "ahb_readyout";
    item_name[29] = "ahb_resp";
    item_name[30] = "scan_out";
  end

  assign item_value[0]  = {14'd0, phy_tx_k_0};
  assign item_value[1]  = {13'd0, phy_tx_control_0};
  assign item_value[2]  = {15'd0, fis_h2d_ready_0};
  assign item_value[3]  = {15'd0, fis_h2d_status_valid_0};
  assign item_value[4]  = {15'd0, fis_d2h_valid_0};
  assign item_value[5]  = {15'd0, fis_d2h_last_0};
  assign item_value[6]  = {15'd0, fis_d2h_error_0};
  assign item_value[7]  = {14'd0, phy_tx_k_1};
  assign item_value[8]  = {13'd0, phy_tx_control_1};
  assign item_value[9]  = {15'd0, fis_h2d_ready_1};
  assign item_value[10] = {15'd0, fis_h2d_status_valid_1};
  assign item_value[11] = {15'd0, fis_d2h_valid_1};
  assign item_value[12] = {15'd0, fis_d2h_last_1};
  assign item_value[13] = {15'd0, fis_d2h_error_1};
  assign item_value[14] = {14'd0, phy_tx_k_2};
  assign item_value[15] = {13'd0, phy_tx_control_2};
  assign item_value[16] = {15'd0, fis_h2d_ready_2};
  assign item_value[17] = {15'd0, fis_h2d_status_valid_2};
  assign item_value[18] = {15'd0, fis_d2h_valid_2};
  assign item_value[19] = {15'd0, fis_d2h_last_2};
  assign item_value[20] = {15'd0, fis_d2h_error_2};
  assign item_value[21] = {14'd0, phy_tx_k_3};
  assign item_value[22] = {13'd0, phy_tx_control_3};
  assign item_value[23] = {15'd0, fis_h2d_ready_3};
  assign item_value[24] = {15'd0, fis_h2d_status_valid_3};
  assign item_value[25] = {15'd0, fis_d2h_valid_3};
  assign item_value[26] = {15'd0, fis_d2h_last_3};
  assign item_value[27] = {15'd0, fis_d2h_error_3};
  assign item_value[28] = {15'd0, ahb_readyout};
  assign item_value[29] = {15'd0, ahb_resp};
  assign item_value[30] = scan_out;

  // watch every change while judging
  for (genvar i = 0; i < ITEMS; i++) begin : g_watch
    initial first_unknown[i] = -1.0;

    always @(item_value[i] or judging) begin
      if (judging && $isunknown(item_value[i]) && first_unknown[i] < 0.0) begin
        first_unknown[i] = $realtime;
        unknown_value[i] = item_value[i];
      end
    end
  end

  always @(posedge pclk_g1) if (judging) cycles_lclk++;
  always @(posedge emu_clk) if (judging) cycles_emu++;
  always @(posedge hclk) if (judging) cycles_hclk++;

  // stimulus
  initial begin
    logic [31:0] rdata;
    logic        error;

    lclk_reset_n = 1'b0;
    emu_reset_n  = 1'b0;
    hresetn      = 1'b0;
    scan_clk     = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    {phy_rx_data_0, phy_rx_data_1, phy_rx_data_2, phy_rx_data_3} = '0;
    {phy_rx_k_0, phy_rx_k_1, phy_rx_k_2, phy_rx_k_3} = '0;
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

    #(RELEASE_NS);
    lclk_reset_n = 1'b1;
    emu_reset_n  = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    // reads on both sides of the handshake, leaving every setting at reset
    #200;
    ahb_read_word(12'h000, rdata, error);
    $display("XCHECK note ID %08h error %b", rdata, error);
    ahb_read_word(12'h00C, rdata, error);
    $display("XCHECK note RATE_STATUS %08h error %b", rdata, error);
    ahb_read_word(12'h104, rdata, error);
    $display("XCHECK note STATUS_0 %08h error %b", rdata, error);

    #(RELEASE_NS + SETTLE_NS - $realtime);
    judging = 1'b1;
    for (int i = 0; i < ITEMS; i++)
      if ($isunknown(item_value[i]) && first_unknown[i] < 0.0) begin
        first_unknown[i] = $realtime;
        unknown_value[i] = item_value[i];
      end
    #(WINDOW_NS);
    judging = 1'b0;

    $display("XCHECK window %0.0f ns from %0.0f ns lclk %0d emu_clk %0d hclk %0d",
             WINDOW_NS, RELEASE_NS + SETTLE_NS, cycles_lclk, cycles_emu, cycles_hclk);
    for (int i = 0; i < ITEMS; i++)
      if (first_unknown[i] < 0.0)
        $display("XCHECK item %s known", item_name[i]);
      else
        $display("XCHECK item %s unknown at %0.1f ns value %b", item_name[i], first_unknown[i], unknown_value[i]);
    $display("XCHECK done");
    $finish;
  end

endmodule
