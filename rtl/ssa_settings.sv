module ssa_settings (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_request,
  input  logic             reg_write,
  input  logic [9:0]       reg_address,
  // the registers have no field above bit 5
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             reg_acknowledge,
  output logic [31:0]      reg_rdata,

  input  logic             leg_live_g2,
  input  logic             leg_live_g1,
  output logic             rate_select,

  output logic [3:0]       link_enable,
  output logic [3:0][2:0]  tx_control_sw,
  output logic [3:0][5:0]  quota,

  input  logic [3:0][3:0]  phy_status,
  input  logic [3:0]       link_up,
  input  logic [3:0][3:0]  link_state,
  input  logic [3:0][5:0]  pages_held,

  input  logic [3:0]       ev_rx_good,
  input  logic [3:0]       ev_rx_crc_error,
  input  logic [3:0]       ev_hold_sent,
  input  logic [3:0]       tx_result_valid,
  input  logic [3:0][1:0]  tx_result,
  input  logic [3:0]       ev_dropped_long,
  input  logic [3:0]       ev_bad_tag,
  input  logic [3:0]       ev_lost_fis,
  input  logic [3:0]       ev_abandoned_fis
);

  import ssa_pkg::*;

  localparam int COUNTER_COUNT = 9;

  logic                 request_synced;
  logic                 capture;
  logic                 access_q;
  logic [9:0]           address_q;
  logic                 write_q;
  logic [5:0]           wdata_q;
  logic                 write_access;
  logic [1:0]           leg_live;
  logic                 rate_q;
  logic                 rate_select_q;
  logic                 switch_done;
  logic [3:0][3:0]      control_q;
  logic [3:0][5:0]      quota_q;
  logic [15:0]          counter_q [4][COUNTER_COUNT];
  logic [3:0][COUNTER_COUNT-1:0] event_pulse;
  logic [31:0]          read_value;
  logic [31:0]          port_value [4];
  logic [1:0]           port_select;
  logic [3:0]           register_index;
  logic                 port_space;

  ssa_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_request),
    .q     (request_synced)
  );

  ssa_sync #(.WIDTH(2)) u_sync_leg_live (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({leg_live_g1, leg_live_g2}),
    .q     (leg_live)
  );

  // one access per rising request
  // the held request is copied before any decode to keep logic off the crossing
  assign capture = request_synced & ~access_q & ~reg_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      access_q <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      address_q <= reg_address;
      write_q   <= reg_write;
      wdata_q   <= reg_wdata[5:0];
    end
  end

  assign write_access   = access_q & write_q;
  assign port_space     = address_q[9:6] == 4'h1;
  assign port_select    = address_q[5:4];
  assign register_index = address_q[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_acknowledge <= 1'b0;
    end else if (access_q) begin
      reg_acknowledge <= 1'b1;
    end else if (~request_synced) begin
      reg_acknowledge <= 1'b0;
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_q    <= 1'b0;
      control_q <= {4{CONTROL_RESET[3:0]}};
      quota_q   <= {4{6'(QUOTA_DEFAULT)}};
    end else if (write_access) begin
      if (address_q == REG_RATE[11:2]) begin
        rate_q <= wdata_q[0];
      end

      for (int p = 0; p < 4; p++) begin
        if (port_space & (port_select == 2'(p)) & (register_index == REG_CONTROL[5:2])) begin
          control_q[p] <= wdata_q[3:0];
        end
        if (port_space & (port_select == 2'(p)) & (register_index == REG_QUOTA[5:2])) begin
          quota_q[p] <= wdata_q;
        end
      end
    end
  end

  // a new rate reaches the clock mux only once the last switch has finished
  assign switch_done = leg_live == (rate_select_q ? 2'b01 : 2'b10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_select_q <= 1'b0;
    end else if (switch_done) begin
      rate_select_q <= rate_q;
    end
  end

  assign rate_select = rate_select_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      link_enable[p]   = control_q[p][0];
      tx_control_sw[p] = control_q[p][3:1];
      quota[p]         = quota_q[p];
    end
  end

  // event counters, in register order from RX_GOOD
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      event_pulse[p][0] = ev_rx_good[p];
      event_pulse[p][1] = ev_rx_crc_error[p];
      event_pulse[p][2] = tx_result_valid[p] & (tx_result[p] == TX_RESULT_R_OK);
      event_pulse[p][3] = tx_result_valid[p] & ((tx_result[p] == TX_RESULT_R_ERR) | (tx_result[p] == TX_RESULT_SYNC));
      event_pulse[p][4] = ev_dropped_long[p];
      event_pulse[p][5] = ev_bad_tag[p];
      event_pulse[p][6] = ev_lost_fis[p];
      event_pulse[p][7] = ev_abandoned_fis[p];
      event_pulse[p][8] = ev_hold_sent[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < COUNTER_COUNT; c++) begin
          counter_q[p][c] <= '0;
        end
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < COUNTER_COUNT; c++) begin
          if (event_pulse[p][c]) begin
            counter_q[p][c] <= counter_q[p][c] + 16'd1;
          end
        end
      end
    end
  end

  // read snapshot
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      case (register_index)
        4'h0:    port_value[p] = {28'd0, control_q[p]};
        4'h1:    port_value[p] = {16'd0, link_state[p], 3'd0, link_up[p], 4'd0, phy_status[p]};
        4'h2:    port_value[p] = {26'd0, quota_q[p]};
        4'h3:    port_value[p] = {26'd0, pages_held[p]};
        4'h4:    port_value[p] = {16'd0, counter_q[p][0]};
        4'h5:    port_value[p] = {16'd0, counter_q[p][1]};
        4'h6:    port_value[p] = {16'd0, counter_q[p][2]};
        4'h7:    port_value[p] = {16'd0, counter_q[p][3]};
        4'h8:    port_value[p] = {16'd0, counter_q[p][4]};
        4'h9:    port_value[p] = {16'd0, counter_q[p][5]};
        4'hA:    port_value[p] = {16'd0, counter_q[p][6]};
        4'hB:    port_value[p] = {16'd0, counter_q[p][7]};
        4'hC:    port_value[p] = {16'd0, counter_q[p][8]};
        default: port_value[p] = '0;
      endcase
    end
  end

  always_comb begin
    read_value = '0;
    if (address_q == REG_RATE[11:2]) begin
      read_value = {31'd0, rate_q};
    end else if (address_q == REG_RATE_STATUS[11:2]) begin
      read_value = {30'd0, leg_live};
    end else if (port_space) begin
      read_value = port_value[port_select];
    end
  end

  always_ff @(posedge clk) begin
    if (access_q & ~write_q) begin
      reg_rdata <= read_value;
    end
  end

endmodule
