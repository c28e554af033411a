module ssa_link_fsm
  import ssa_lp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_enable,
  input  logic       rx_locked,
  input  code_t      rx_code,
  input  logic       rx_received,
  input  logic       rx_good,
  input  logic       hold_needed,
  input  logic       tx_valid,
  input  logic       tx_abort,
  input  logic       tx_busy,
  input  logic       data_valid,
  input  logic       data_is_crc,
  input  logic       accept,
  input  code_t      sent_code,
  input  logic       request_started,
  output code_t      want,
  output logic       send_align,
  output logic       link_lost,
  output logic       frame_accept,
  output logic       fetch,
  output logic       end_valid,
  output logic [1:0] end_code,
  output logic       link_up,
  output logic [3:0] link_state,
  output logic       ev_rx_good,
  output logic       ev_rx_crc_error
);

  localparam logic [3:0] DOWN     = 4'd0;
  localparam logic [3:0] WAIT     = 4'd1;
  localparam logic [3:0] IDLE     = 4'd2;
  localparam logic [3:0] RX_READY = 4'd3;
  localparam logic [3:0] RX_DATA  = 4'd4;
  localparam logic [3:0] RX_OK    = 4'd5;
  localparam logic [3:0] RX_ERROR = 4'd6;
  localparam logic [3:0] TX_READY = 4'd7;
  localparam logic [3:0] TX_SOF   = 4'd8;
  localparam logic [3:0] TX_DATA  = 4'd9;
  localparam logic [3:0] TX_EOF   = 4'd10;
  localparam logic [3:0] TX_WAIT  = 4'd11;
  localparam logic [3:0] ESCAPE   = 4'd12;

  logic [3:0] state_q;
  logic [3:0] base;
  logic [3:0] state_next;
  logic       open_q;
  logic [4:0] heard_count_q;
  logic       heard;
  logic       announced_q;
  logic       sending;
  logic       drive_hold;
  logic       drive_sync;
  logic       end_drive;
  logic [1:0] end_drive_code;

  // rx_code still shows what the drive sent before it could see a new primitive of the adapter.
  // The 24th dword received after request_started is the first that a drive keeping to the
  // 20-dword round trip can have sent after seeing it: four dwords of the adapter's own pipeline
  // (two cycles to phy_tx_data, five from phy_rx_data) and 20 of PHY, cable and drive. The count
  // also restarts when the state changes and while the receiver is not locked, so neither a count
  // left from an earlier state nor a primitive held across a loss of lock answers a new state. A
  // primitive continued by cont still counts.
  localparam logic [4:0] HEARD_DWORDS = 5'd24;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heard_count_q <= 5'd0;
      announced_q   <= 1'b0;
    end else begin
      if (request_started || state_next != state_q || !rx_locked)
        heard_count_q <= 5'd0;
      else if (rx_received && !heard)
        heard_count_q <= heard_count_q + 1'b1;
      announced_q <= sent_code == CODE_X_RDY;
    end
  end

  assign heard = heard_count_q == HEARD_DWORDS;

  assign drive_hold = rx_code == CODE_HOLD;
  assign drive_sync = rx_code == CODE_SYNC;
  assign sending    = state_q == TX_SOF || state_q == TX_DATA || state_q == TX_EOF;

  // next state before slot progress
  always_comb begin
    base           = state_q;
    end_drive      = 1'b0;
    end_drive_code = 2'b00;
    case (state_q)
      DOWN:
        base = WAIT;
      WAIT:
        if ((drive_sync || rx_code == CODE_X_RDY) && heard)
          base = IDLE;
      IDLE:
        if (rx_code == CODE_X_RDY) begin
          if (!hold_needed)
            base = RX_READY;
        end else if ((open_q || tx_valid) && !tx_abort && !tx_busy) begin
          base = TX_READY;
        end
      // wtrm means that the drive has sent its eof, so a frame whose sof or eof was lost ends here
      RX_READY:
        if (rx_code == CODE_SOF)
          base = RX_DATA;
        else if (rx_code == CODE_WTRM)
          base = RX_ERROR;
        else if (drive_sync)
          base = IDLE;
      RX_DATA:
        if (rx_code == CODE_EOF)
          base = rx_good ? RX_OK : RX_ERROR;
        else if (rx_code == CODE_WTRM)
          base = RX_ERROR;
        else if (drive_sync)
          base = IDLE;
      RX_OK, RX_ERROR:
        if (drive_sync || rx_code == CODE_X_RDY)
          base = IDLE;
      TX_READY:
        if (rx_code == CODE_X_RDY)
          base = hold_needed ? IDLE : RX_READY;
        else if (rx_code == CODE_R_RDY && heard && announced_q)
          base = TX_SOF;
      TX_SOF, TX_DATA, TX_EOF:
        if (drive_sync) begin
          base           = IDLE;
          end_drive      = 1'b1;
          end_drive_code = 2'b10;
        end else if (rx_code == CODE_R_ERR) begin
          base           = ESCAPE;
          end_drive      = 1'b1;
          end_drive_code = 2'b01;
        end
      TX_WAIT:
        if (rx_code == CODE_R_OK || rx_code == CODE_R_ERR || drive_sync) begin
          base           = IDLE;
          end_drive      = 1'b1;
          end_drive_code = drive_sync ? 2'b10 : (rx_code == CODE_R_ERR ? 2'b01 : 2'b00);
        end
      ESCAPE:
        if ((drive_sync || rx_code == CODE_X_RDY) && heard)
          base = IDLE;
      default:
        base = DOWN;
    endcase

    if (tx_abort && open_q && !end_drive && (sending || state_q == TX_READY || state_q == TX_WAIT))
      base = ESCAPE;
    if (!rx_locked && state_q != DOWN)
      base = WAIT;
    if (!link_enable)
      base = DOWN;
  end

  // primitive or data wanted in the next slot
  always_comb begin
    case (base)
      RX_READY: want = CODE_R_RDY;
      RX_DATA:  want = hold_needed ? CODE_HOLD : (drive_hold ? CODE_HOLDA : CODE_R_IP);
      RX_OK:    want = CODE_R_OK;
      RX_ERROR: want = CODE_R_ERR;
      TX_READY: want = CODE_X_RDY;
      TX_SOF:   want = CODE_SOF;
      TX_DATA:  want = drive_hold ? CODE_HOLDA : (data_valid ? CODE_DATA : CODE_HOLD);
      TX_EOF:   want = CODE_EOF;
      TX_WAIT:  want = CODE_WTRM;
      default:  want = CODE_SYNC;
    endcase
  end

  // slot progress
  always_comb begin
    state_next = base;
    if (accept && base == TX_SOF)
      state_next = TX_DATA;
    if (accept && base == TX_DATA && want == CODE_DATA && data_is_crc)
      state_next = TX_EOF;
    if (accept && base == TX_EOF)
      state_next = TX_WAIT;
  end

  // host frame ends
  always_comb begin
    end_valid = 1'b0;
    end_code  = 2'b11;
    if (open_q) begin
      if (end_drive) begin
        end_valid = 1'b1;
        end_code  = end_drive_code;
      end else if (tx_abort || base == DOWN || base == WAIT) begin
        end_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DOWN;
      open_q  <= 1'b0;
    end else begin
      state_q <= state_next;
      if (end_valid)
        open_q <= 1'b0;
      else if (state_q == IDLE && base == TX_READY)
        open_q <= 1'b1;
    end
  end

  assign send_align      = base == DOWN;
  // the receiver ends its frame a cycle after the loss, which keeps this logic off its fifo writes
  assign link_lost       = state_q == DOWN || state_q == WAIT;
  assign frame_accept    = state_q == RX_READY || state_q == RX_DATA;
  assign fetch           = open_q && !end_valid;
  assign link_up         = state_q != DOWN && state_q != WAIT;
  assign link_state      = state_q;
  assign ev_rx_good      = base == RX_OK && state_q != RX_OK;
  assign ev_rx_crc_error = base == RX_ERROR && state_q != RX_ERROR;

endmodule
