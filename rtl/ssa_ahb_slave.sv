module ssa_ahb_slave #(
  parameter int TAG_COUNT = 32
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        lclk_rst_n,
  input  logic        emu_rst_n,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  // sequential and non-sequential beats are decoded alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_rdata
);

  import ssa_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    START,
    WAIT_ACK,
    ERROR
  } state_t;

  state_t      state_q;
  logic        readyout_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic [31:0] lclk_rdata_q;
  logic        lclk_read_q;
  logic [9:0]  address_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        quota_register_q;
  logic        quota_bad_q;

  logic        lclk_ready;
  logic        emu_ready;
  logic        lclk_active;
  logic        emu_active;
  logic        acknowledge_synced;
  logic        request_q;
  logic        handshake_idle;
  logic        start;

  logic        address_phase;
  logic        size_error;
  logic        lclk_register;
  logic        quota_register;
  logic [31:0] local_rdata;
  logic [5:0]  port_offset;
  logic        port_space;

  // domain state seen on hclk
  // the lclk one also clears the request, which hresetn must never drop
  ssa_reset_sync u_reset_sync_lclk (
    .clk       (hclk),
    .rst_in_n  (lclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lclk_ready)
  );

  ssa_reset_sync u_reset_sync_emu (
    .clk       (hclk),
    .rst_in_n  (emu_rst_n),
    .test_mode (test_mode),
    .rst_out_n (emu_ready)
  );

  // the synchronizer outputs fall at any time, so everything but the request
  // reads them through two more stages
  ssa_sync #(.WIDTH(2)) u_sync_domain_state (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({emu_ready, lclk_ready}),
    .q     ({emu_active, lclk_active})
  );

  // address decode
  assign address_phase  = ahb_sel & ahb_trans[1] & ahb_ready;
  assign size_error     = (ahb_size != 3'b010) | (ahb_addr[1:0] != 2'b00);
  assign port_offset    = ahb_addr[5:0];
  assign port_space     = (ahb_addr[11:8] == 4'h1) & (port_offset <= REG_HOLD_SENT);
  assign lclk_register  = (ahb_addr == REG_RATE) | (ahb_addr == REG_RATE_STATUS) | port_space;
  assign quota_register = (ahb_addr[11:8] == 4'h1) & (port_offset == REG_QUOTA);

  always_comb begin
    local_rdata = '0;
    case (ahb_addr)
      REG_ID:           local_rdata = ID_VALUE;
      REG_CAPABILITY:   local_rdata = {10'd0, 6'(PAGE_COUNT), 5'd0, 3'(PORT_COUNT), 2'd0, 6'(TAG_COUNT)};
      REG_RESET_STATUS: local_rdata = {30'd0, ~emu_active, ~lclk_active};
      default:          local_rdata = '0;
    endcase
  end

  // transfer state
  assign handshake_idle = ~request_q & ~acknowledge_synced;
  assign start          = (state_q == START) & lclk_active & ~quota_bad_q & handshake_idle;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q    <= IDLE;
      readyout_q <= 1'b1;
      resp_q     <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          readyout_q <= 1'b1;
          resp_q     <= 1'b0;
          if (address_phase) begin
            if (size_error | (lclk_register & ~lclk_active)) begin
              state_q    <= ERROR;
              readyout_q <= 1'b0;
              resp_q     <= 1'b1;
            end else if (lclk_register) begin
              state_q    <= DATA;
              readyout_q <= 1'b0;
            end
          end
        end

        DATA: begin
          state_q <= START;
        end

        START: begin
          if (quota_bad_q | ~lclk_active) begin
            state_q <= ERROR;
            resp_q  <= 1'b1;
          end else if (handshake_idle) begin
            state_q <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (~lclk_active) begin
            state_q <= ERROR;
            resp_q  <= 1'b1;
          end else if (acknowledge_synced) begin
            state_q    <= IDLE;
            readyout_q <= 1'b1;
          end
        end

        // second cycle of the error response
        ERROR: begin
          state_q    <= IDLE;
          readyout_q <= 1'b1;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if ((state_q == IDLE) & address_phase) begin
      address_q        <= ahb_addr[11:2];
      write_q          <= ahb_write;
      quota_register_q <= quota_register;
    end

    if (state_q == DATA) begin
      wdata_q     <= ahb_wdata;
      quota_bad_q <= write_q & quota_register_q & ((ahb_wdata[5:0] == 6'd0) | (ahb_wdata[5:0] > 6'(PAGE_COUNT)));
    end

    // read data stays 0 through an error response
    if ((state_q == IDLE) & address_phase & ~lclk_register) begin
      rdata_q <= (ahb_write | size_error) ? '0 : local_rdata;
    end else if ((state_q == IDLE) & address_phase) begin
      rdata_q <= '0;
    end
  end

  // read snapshot from the lclk side
  // the mux to the bus stands after this register to keep logic off the crossing
  always_ff @(posedge hclk) begin
    if ((state_q == WAIT_ACK) & acknowledge_synced & ~write_q) begin
      lclk_rdata_q <= reg_rdata;
    end

    if ((state_q == IDLE) & address_phase) begin
      lclk_read_q <= 1'b0;
    end else if ((state_q == WAIT_ACK) & acknowledge_synced) begin
      lclk_read_q <= ~write_q;
    end
  end

  // request and holding registers
  // the holding registers have no reset, and the request falls only on the acknowledge
  always_ff @(posedge hclk or negedge lclk_ready) begin
    if (!lclk_ready) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (acknowledge_synced) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      reg_address <= address_q;
      reg_write   <= write_q;
      reg_wdata   <= wdata_q;
    end
  end

  ssa_sync u_sync_acknowledge (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (reg_acknowledge),
    .q     (acknowledge_synced)
  );

  assign reg_request  = request_q;
  assign ahb_readyout = readyout_q;
  assign ahb_resp     = resp_q;
  assign ahb_rdata    = lclk_read_q ? lclk_rdata_q : rdata_q;

`ifndef SYNTHESIS
  // holding registers stay put while the request is up
  request_held: assert property (@(posedge hclk) disable iff (!lclk_ready)
    request_q & ~acknowledge_synced |=> request_q);
  holding_stable: assert property (@(posedge hclk) disable iff (!lclk_ready)
    request_q & $past(request_q) |-> $stable(reg_address) & $stable(reg_write) & $stable(reg_wdata));
`endif

endmodule
