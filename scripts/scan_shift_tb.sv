`timescale 1ns/1ps

module scan_shift_tb;

  `include "dut_signals.svh"
  `include "scan_chains.svh"

  localparam realtime SCAN_HALF  = 10.0;
  localparam int      EXTRA_BITS = 64;

  bit          clocks_toggle;
  int          longest;
  int          mismatches [16];
  int          compared [16];
  int          first_mismatch [16];
  logic [15:0] pattern_state [16];
  logic        history [16][$];
  logic        lclk_core_root;
  logic        lclk_port_root;
  int          root_samples;
  int          root_unknown [2];
  int          root_wrong [2];

  `include "scan_probes.svh"

  assign ahb_ready = 1'b1;

  // phy, emulator and ahb clocks either run or stay high
  initial begin
    clocks_toggle = !$test$plusargs("clocks_high");
    pclk_g2 = 1'b1;
    pclk_g1 = 1'b1;
    emu_clk = 1'b1;
    hclk    = 1'b1;
    if (clocks_toggle) begin
      fork
        forever #3.333 pclk_g2 = ~pclk_g2;
        forever #6.666 pclk_g1 = ~pclk_g1;
        forever #10.3 emu_clk = ~emu_clk;
        forever #5.1 hclk = ~hclk;
      join_none
    end
  end

  // both lclk roots must follow scan_clk alone
  task automatic check_roots(input logic expected);
    logic value [2];
    value = '{lclk_core_root, lclk_port_root};
    root_samples++;
    for (int root = 0; root < 2; root++)
      if ($isunknown(value[root]))
        root_unknown[root]++;
      else if (value[root] !== expected)
        root_wrong[root]++;
  endtask

  // a different sequence in every chain
  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = pattern_state[chain][15] ^ pattern_state[chain][13] ^ pattern_state[chain][12] ^ pattern_state[chain][10];
    pattern_state[chain] = {pattern_state[chain][14:0], feedback};
    return feedback;
  endfunction

  initial begin
    lclk_reset_n = 1'b1;
    emu_reset_n  = 1'b1;
    hresetn      = 1'b1;
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    scan_clk     = 1'b0;
    scan_in      = '0;
    {phy_rx_data_0, phy_rx_data_1, phy_rx_data_2, phy_rx_data_3} = '0;
    {phy_rx_k_0, phy_rx_k_1, phy_rx_k_2, phy_rx_k_3} = '0;
    {phy_rx_status_0, phy_rx_status_1, phy_rx_status_2, phy_rx_status_3} = '0;
    {fis_h2d_data_0, fis_h2d_data_1, fis_h2d_data_2, fis_h2d_data_3} = '0;
    {fis_h2d_valid_0, fis_h2d_valid_1, fis_h2d_valid_2, fis_h2d_valid_3} = '0;
    {fis_h2d_last_0, fis_h2d_last_1, fis_h2d_last_2, fis_h2d_last_3} = '0;
    {fis_d2h_ready_0, fis_d2h_ready_1, fis_d2h_ready_2, fis_d2h_ready_3} = '0;
    ahb_sel   = 1'b0;
    ahb_addr  = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size  = 3'b010;
    ahb_burst = 3'b000;
    ahb_prot  = 4'b0000;
    ahb_wdata = '0;

    longest = 0;
    for (int chain = 0; chain < 16; chain++) begin
      pattern_state[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      first_mismatch[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    end

    #100;

    // shift: bit k enters before rising edge k, and after that edge the
    // chain's last register holds bit k - length + 1
    for (int k = 0; k < longest + EXTRA_BITS; k++) begin
      for (int chain = 0; chain < 16; chain++) begin
        logic value;
        value = next_bit(chain);
        history[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(SCAN_HALF);
      check_roots(1'b0);
      scan_clk = 1'b1;
      #(SCAN_HALF / 2);
      check_roots(1'b1);
      #(SCAN_HALF / 2);
      scan_clk = 1'b0;
      for (int chain = 0; chain < 16; chain++) begin
        int index;
        index = k - CHAIN_LENGTH[chain] + 1;
        if (index >= 0 && index < history[chain].size()) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][index] ^ CHAIN_INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = k;
          end
        end
      end
    end

    for (int chain = 0; chain < 16; chain++)
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d first %0d",
               chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    $display("SCAN root lclk_core samples %0d unknown %0d wrong %0d", root_samples, root_unknown[0], root_wrong[0]);
    $display("SCAN root lclk_port samples %0d unknown %0d wrong %0d", root_samples, root_unknown[1], root_wrong[1]);
    $display("SCAN clocks %s", clocks_toggle ? "toggling" : "high");
    $display("SCAN done");
    $finish;
  end

endmodule
