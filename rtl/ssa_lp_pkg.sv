package ssa_lp_pkg;

  typedef logic [4:0] code_t;

  // receive and transmit dword classes
  localparam code_t CODE_DATA    = 5'd0;
  localparam code_t CODE_ALIGN   = 5'd1;
  localparam code_t CODE_CONT    = 5'd2;
  localparam code_t CODE_DMAT    = 5'd3;
  localparam code_t CODE_EOF     = 5'd4;
  localparam code_t CODE_HOLD    = 5'd5;
  localparam code_t CODE_HOLDA   = 5'd6;
  localparam code_t CODE_PMACK   = 5'd7;
  localparam code_t CODE_PMNAK   = 5'd8;
  localparam code_t CODE_PMREQ_P = 5'd9;
  localparam code_t CODE_PMREQ_S = 5'd10;
  localparam code_t CODE_R_ERR   = 5'd11;
  localparam code_t CODE_R_IP    = 5'd12;
  localparam code_t CODE_R_OK    = 5'd13;
  localparam code_t CODE_R_RDY   = 5'd14;
  localparam code_t CODE_SOF     = 5'd15;
  localparam code_t CODE_SYNC    = 5'd16;
  localparam code_t CODE_WTRM    = 5'd17;
  localparam code_t CODE_X_RDY   = 5'd18;
  localparam code_t CODE_UNKNOWN = 5'd31;

  // primitive dwords, byte 0 in [7:0]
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

  function automatic code_t prim_code(input logic [31:0] dword);
    case (dword)
      PRIM_ALIGN:   prim_code = CODE_ALIGN;
      PRIM_CONT:    prim_code = CODE_CONT;
      PRIM_DMAT:    prim_code = CODE_DMAT;
      PRIM_EOF:     prim_code = CODE_EOF;
      PRIM_HOLD:    prim_code = CODE_HOLD;
      PRIM_HOLDA:   prim_code = CODE_HOLDA;
      PRIM_PMACK:   prim_code = CODE_PMACK;
      PRIM_PMNAK:   prim_code = CODE_PMNAK;
      PRIM_PMREQ_P: prim_code = CODE_PMREQ_P;
      PRIM_PMREQ_S: prim_code = CODE_PMREQ_S;
      PRIM_R_ERR:   prim_code = CODE_R_ERR;
      PRIM_R_IP:    prim_code = CODE_R_IP;
      PRIM_R_OK:    prim_code = CODE_R_OK;
      PRIM_R_RDY:   prim_code = CODE_R_RDY;
      PRIM_SOF:     prim_code = CODE_SOF;
      PRIM_SYNC:    prim_code = CODE_SYNC;
      PRIM_WTRM:    prim_code = CODE_WTRM;
      PRIM_X_RDY:   prim_code = CODE_X_RDY;
      default:      prim_code = CODE_UNKNOWN;
    endcase
  endfunction

  // codes that the transmitter never sends map to SYNC
  function automatic logic [31:0] prim_dword(input code_t code);
    case (code)
      CODE_ALIGN:   prim_dword = PRIM_ALIGN;
      CODE_CONT:    prim_dword = PRIM_CONT;
      CODE_DMAT:    prim_dword = PRIM_DMAT;
      CODE_EOF:     prim_dword = PRIM_EOF;
      CODE_HOLD:    prim_dword = PRIM_HOLD;
      CODE_HOLDA:   prim_dword = PRIM_HOLDA;
      CODE_PMACK:   prim_dword = PRIM_PMACK;
      CODE_PMNAK:   prim_dword = PRIM_PMNAK;
      CODE_PMREQ_P: prim_dword = PRIM_PMREQ_P;
      CODE_PMREQ_S: prim_dword = PRIM_PMREQ_S;
      CODE_R_ERR:   prim_dword = PRIM_R_ERR;
      CODE_R_IP:    prim_dword = PRIM_R_IP;
      CODE_R_OK:    prim_dword = PRIM_R_OK;
      CODE_R_RDY:   prim_dword = PRIM_R_RDY;
      CODE_SOF:     prim_dword = PRIM_SOF;
      CODE_WTRM:    prim_dword = PRIM_WTRM;
      CODE_X_RDY:   prim_dword = PRIM_X_RDY;
      default:      prim_dword = PRIM_SYNC;
    endcase
  endfunction

endpackage
