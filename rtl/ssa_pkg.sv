package ssa_pkg;

  // each unit imports only the constants it needs
  /* verilator lint_off UNUSEDPARAM */

  // sizes
  localparam int PORT_COUNT      = 4;
  localparam int PAGE_COUNT      = 48;
  localparam int PAGE_DWORDS     = 128;
  localparam int BANK_COUNT      = 12;
  localparam int QUOTA_DEFAULT   = 12;
  localparam int FIFO_WIDTH      = 34;
  localparam int FIFO_ADDR_WIDTH = 4;

  // primitives, byte 0 in [7:0]
  localparam logic [31:0] PRIM_ALIGN   = 32'h7B4A_4ABC;
  localparam logic [31:0] PRIM_CONT    = 32'h9999_AA7C;
  localparam logic [31:0] PRIM_DMAT    = 32'h3636_B57C;
  localparam logic [31:0] PRIM_EOF     = 32'hD5D5_B57C;
  localparam logic [31:0] PRIM_HOLD    = 32'hD5D5_AA7C;
  localparam logic [31:0] PRIM_HOLDA   = 32'h9595_AA7C;
  localparam logic [31:0] PRIM_PMACK   = 32'h9595_957C;
  localparam logic [31:0] PRIM_PMNAK   = 32'hF5F5_957C;
  localparam logic [31:0] PRIM_PMREQ_P = 32'h1717_B57C;
  localparam logic [31:0] PRIM_PMREQ_S = 32'h7575_957C;
  localparam logic [31:0] PRIM_R_ERR   = 32'h5656_B57C;
  localparam logic [31:0] PRIM_R_IP    = 32'h5555_B57C;
  localparam logic [31:0] PRIM_R_OK    = 32'h3535_B57C;
  localparam logic [31:0] PRIM_R_RDY   = 32'h4A4A_957C;
  localparam logic [31:0] PRIM_SOF     = 32'h3737_B57C;
  localparam logic [31:0] PRIM_SYNC    = 32'hB5B5_957C;
  localparam logic [31:0] PRIM_WTRM    = 32'h5858_B57C;
  localparam logic [31:0] PRIM_X_RDY   = 32'h5757_B57C;

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_3 = 8'h7C;

  // scrambler and crc
  localparam logic [15:0] SCRAMBLER_SEED = 16'hFFFF;
  localparam logic [31:0] CRC_POLY       = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT       = 32'h5232_5032;

  // fis types
  localparam logic [7:0] FIS_REG_H2D       = 8'h27;
  localparam logic [7:0] FIS_REG_D2H       = 8'h34;
  localparam logic [7:0] FIS_DMA_ACTIVATE  = 8'h39;
  localparam logic [7:0] FIS_DMA_SETUP     = 8'h41;
  localparam logic [7:0] FIS_DATA          = 8'h46;
  localparam logic [7:0] FIS_BIST_ACTIVATE = 8'h58;
  localparam logic [7:0] FIS_PIO_SETUP     = 8'h5F;
  localparam logic [7:0] FIS_SET_DEV_BITS  = 8'hA1;

  localparam logic [7:0] ATA_IDENTIFY_DEVICE = 8'hEC;

  // host frame end status
  localparam logic [1:0] TX_RESULT_R_OK    = 2'b00;
  localparam logic [1:0] TX_RESULT_R_ERR   = 2'b01;
  localparam logic [1:0] TX_RESULT_SYNC    = 2'b10;
  localparam logic [1:0] TX_RESULT_ABORTED = 2'b11;

  // receive end status
  localparam logic [1:0] RX_END_GOOD    = 2'b00;
  localparam logic [1:0] RX_END_CRC_BAD = 2'b01;
  localparam logic [1:0] RX_END_ABORTED = 2'b10;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h5353_4131;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CAPABILITY   = 12'h004;
  localparam logic [11:0] REG_RATE         = 12'h008;
  localparam logic [11:0] REG_RATE_STATUS  = 12'h00C;
  localparam logic [11:0] REG_RESET_STATUS = 12'h010;

  localparam logic [11:0] PORT_REG_BASE   = 12'h100;
  localparam logic [11:0] PORT_REG_STRIDE = 12'h040;

  localparam logic [5:0] REG_CONTROL      = 6'h00;
  localparam logic [5:0] REG_STATUS       = 6'h04;
  localparam logic [5:0] REG_QUOTA        = 6'h08;
  localparam logic [5:0] REG_PAGES        = 6'h0C;
  localparam logic [5:0] REG_RX_GOOD      = 6'h10;
  localparam logic [5:0] REG_RX_CRC_ERROR = 6'h14;
  localparam logic [5:0] REG_TX_GOOD      = 6'h18;
  localparam logic [5:0] REG_TX_ERROR     = 6'h1C;
  localparam logic [5:0] REG_DROPPED      = 6'h20;
  localparam logic [5:0] REG_BAD_TAG      = 6'h24;
  localparam logic [5:0] REG_LOST         = 6'h28;
  localparam logic [5:0] REG_ABANDONED    = 6'h2C;
  localparam logic [5:0] REG_HOLD_SENT    = 6'h30;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_0002;

  /* verilator lint_on UNUSEDPARAM */

endpackage
