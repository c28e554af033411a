module ssa_link_pipe
  import ssa_lp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rx_data,
  input  logic [1:0]  rx_k,
  // cominit and comwake (bits 2:1) are for software, which reads them at the port register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  rx_status,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] tx_data,
  output logic [1:0]  tx_k,
  output logic [2:0]  tx_control,
  input  logic        link_enable,
  input  logic [2:0]  tx_control_sw,
  output logic        link_up,
  output logic [3:0]  link_state,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_dword,
  output logic        rx_first,
  output logic        rx_last,
  output logic [1:0]  rx_end_status,
  input  logic        rx_hold,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_dword,
  input  logic        tx_last,
  input  logic        tx_abort,
  output logic        tx_result_valid,
  output logic [1:0]  tx_result,
  output logic        ev_rx_good,
  output logic        ev_rx_crc_error,
  output logic        ev_hold_sent
);

  // Hold is asked for at five entries because up to 27 more writes can follow: six dwords already
  // past the pin or sent before hold reaches the tx pin, the drive's 20-dword run-on, and the eof write.
  localparam int HOLD_THRESHOLD = 5;

  code_t       rx_code;
  logic        rx_received;
  code_t       sent_code;
  logic        request_started;
  logic        rx_good;
  logic        rx_locked;
  logic        fifo_write;
  logic [35:0] fifo_write_data;
  logic        fifo_full;
  logic [5:0]  fifo_level;
  logic [35:0] fifo_read_data;
  logic        rx_hold_q;
  logic        hold_needed;
  code_t       want;
  logic        send_align;
  logic        link_lost;
  logic        frame_accept;
  logic        fetch;
  logic        end_valid;
  logic [1:0]  end_code;
  logic        tx_busy;
  logic        data_valid;
  logic [31:0] data_dword;
  logic        data_is_crc;
  logic        accept;
  logic        take;
  logic [2:0]  tx_control_q;

  // receive
  ssa_link_rx u_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_data      (rx_data),
    .rx_k         (rx_k),
    .rx_locked_in    (rx_status[0]),
    .rx_decode_error (rx_status[3]),
    .frame_accept (frame_accept),
    .link_down    (link_lost),
    .rx_code      (rx_code),
    .rx_received  (rx_received),
    .rx_good      (rx_good),
    .rx_locked    (rx_locked),
    .write_valid  (fifo_write),
    .write_data   (fifo_write_data),
    .fifo_full    (fifo_full)
  );

  ssa_rx_fifo #(
    .WIDTH (36),
    .DEPTH (32)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (fifo_write),
    .write_end   (fifo_write_data[33]),
    .write_data  (fifo_write_data),
    .full        (fifo_full),
    .level       (fifo_level),
    .read_valid  (rx_valid),
    .read_ready  (rx_ready),
    .read_data   (fifo_read_data)
  );

  assign rx_dword      = fifo_read_data[31:0];
  assign rx_first      = fifo_read_data[32];
  assign rx_last       = fifo_read_data[33];
  assign rx_end_status = fifo_read_data[35:34];

  // flow control towards the drive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rx_hold_q <= 1'b0;
    else
      rx_hold_q <= rx_hold;
  end

  assign hold_needed = rx_hold_q || fifo_level >= 6'(HOLD_THRESHOLD);

  // link state machine
  ssa_link_fsm u_fsm (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_enable     (link_enable),
    .rx_locked       (rx_locked),
    .rx_code         (rx_code),
    .rx_received     (rx_received),
    .rx_good         (rx_good),
    .hold_needed     (hold_needed),
    .tx_valid        (tx_valid),
    .tx_abort        (tx_abort),
    .tx_busy         (tx_busy),
    .data_valid      (data_valid),
    .data_is_crc     (data_is_crc),
    .accept          (accept),
    .sent_code       (sent_code),
    .request_started (request_started),
    .want            (want),
    .send_align      (send_align),
    .link_lost       (link_lost),
    .frame_accept    (frame_accept),
    .fetch           (fetch),
    .end_valid       (end_valid),
    .end_code        (end_code),
    .link_up         (link_up),
    .link_state      (link_state),
    .ev_rx_good      (ev_rx_good),
    .ev_rx_crc_error (ev_rx_crc_error)
  );

  // host frames
  assign take = accept && want == CODE_DATA;

  ssa_link_tx u_tx (
    .clk             (clk),
    .rst_n           (rst_n),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_dword        (tx_dword),
    .tx_last         (tx_last),
    .tx_abort        (tx_abort),
    .fetch           (fetch),
    .take            (take),
    .end_valid       (end_valid),
    .end_code        (end_code),
    .data_valid      (data_valid),
    .data_dword      (data_dword),
    .data_is_crc     (data_is_crc),
    .tx_result_valid (tx_result_valid),
    .tx_result       (tx_result),
    .busy            (tx_busy)
  );

  ssa_lp_tx_framer u_framer (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_down       (send_align),
    .want            (want),
    .data_dword      (data_dword),
    .accept          (accept),
    .sent_code       (sent_code),
    .request_started (request_started),
    .hold_started    (ev_hold_sent),
    .tx_data         (tx_data),
    .tx_k            (tx_k)
  );

  // phy control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tx_control_q <= 3'b001;
    else
      tx_control_q <= tx_control_sw;
  end

  assign tx_control = tx_control_q;

endmodule
