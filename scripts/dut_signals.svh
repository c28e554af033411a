logic        pclk_g2;
logic        pclk_g1;
logic        emu_clk;
logic        hclk;
logic        scan_clk;

logic        lclk_reset_n;
logic        emu_reset_n;
logic        hresetn;
logic        test_mode;
logic        scan_en;
logic [15:0] scan_in;
logic [15:0] scan_out;

logic [15:0] phy_rx_data_0;
logic [1:0]  phy_rx_k_0;
logic [3:0]  phy_rx_status_0;
logic [15:0] phy_tx_data_0;
logic [1:0]  phy_tx_k_0;
logic [2:0]  phy_tx_control_0;

logic [15:0] phy_rx_data_1;
logic [1:0]  phy_rx_k_1;
logic [3:0]  phy_rx_status_1;
logic [15:0] phy_tx_data_1;
logic [1:0]  phy_tx_k_1;
logic [2:0]  phy_tx_control_1;

logic [15:0] phy_rx_data_2;
logic [1:0]  phy_rx_k_2;
logic [3:0]  phy_rx_status_2;
logic [15:0] phy_tx_data_2;
logic [1:0]  phy_tx_k_2;
logic [2:0]  phy_tx_control_2;

logic [15:0] phy_rx_data_3;
logic [1:0]  phy_rx_k_3;
logic [3:0]  phy_rx_status_3;
logic [15:0] phy_tx_data_3;
logic [1:0]  phy_tx_k_3;
logic [2:0]  phy_tx_control_3;

logic [31:0] fis_h2d_data_0;
logic        fis_h2d_valid_0;
logic        fis_h2d_last_0;
logic        fis_h2d_ready_0;
logic [1:0]  fis_h2d_status_0;
logic        fis_h2d_status_valid_0;
logic [31:0] fis_d2h_data_0;
logic        fis_d2h_valid_0;
logic        fis_d2h_last_0;
logic        fis_d2h_error_0;
logic        fis_d2h_ready_0;

logic [31:0] fis_h2d_data_1;
logic        fis_h2d_valid_1;
logic        fis_h2d_last_1;
logic        fis_h2d_ready_1;
logic [1:0]  fis_h2d_status_1;
logic        fis_h2d_status_valid_1;
logic [31:0] fis_d2h_data_1;
logic        fis_d2h_valid_1;
logic        fis_d2h_last_1;
logic        fis_d2h_error_1;
logic        fis_d2h_ready_1;

logic [31:0] fis_h2d_data_2;
logic        fis_h2d_valid_2;
logic        fis_h2d_last_2;
logic        fis_h2d_ready_2;
logic [1:0]  fis_h2d_status_2;
logic        fis_h2d_status_valid_2;
logic [31:0] fis_d2h_data_2;
logic        fis_d2h_valid_2;
logic        fis_d2h_last_2;
logic        fis_d2h_error_2;
logic        fis_d2h_ready_2;

logic [31:0] fis_h2d_data_3;
logic        fis_h2d_valid_3;
logic        fis_h2d_last_3;
logic        fis_h2d_ready_3;
logic [1:0]  fis_h2d_status_3;
logic        fis_h2d_status_valid_3;
logic [31:0] fis_d2h_data_3;
logic        fis_d2h_valid_3;
logic        fis_d2h_last_3;
logic        fis_d2h_error_3;
logic        fis_d2h_ready_3;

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

harleston_ssa dut (.*);
