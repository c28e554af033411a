module ssa_h2d_bridge (
  input  logic        lclk,
  input  logic        lclk_rst_n,
  input  logic        emu_clk,
  input  logic        emu_rst_n,

  // emulator half
  input  logic [31:0] fis_h2d_data,
  input  logic        fis_h2d_valid,
  input  logic        fis_h2d_last,
  output logic        fis_h2d_ready,
  output logic [1:0]  fis_h2d_status,
  output logic        fis_h2d_status_valid,

  // lclk half
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_dword,
  output logic        tx_last,
  output logic        tx_first,
  output logic        tx_abort,
  input  logic        tx_result_valid,
  input  logic [1:0]  tx_result
);

  import ssa_pkg::TX_RESULT_ABORTED;

  logic        emu_down_q;
  logic        emu_idle_q;
  logic        lclk_down_seen;
  logic        lclk_idle_seen;
  logic        emu_down_next;
  logic        emu_running;
  logic        emu_clear;
  logic        data_write_ready;
  logic        accept;
  logic        push;
  logic [33:0] write_entry;
  logic        in_frame_q;
  logic        discard_q;
  logic [5:0]  owed_q;
  logic [5:0]  abort_owed_q;
  logic        emit_abort;
  logic        frame_owed;
  logic        frame_aborted;
  logic        status_read_valid;
  logic [1:0]  status_read_data;
  logic        status_pop;
  logic        status_valid_q;
  logic [1:0]  status_q;

  logic        lclk_down_q;
  logic        lclk_idle_q;
  logic        emu_down_seen;
  logic        emu_idle_seen;
  logic        lclk_down_next;
  logic        lclk_running;
  logic        lclk_clear;
  logic        data_read_valid;
  logic [33:0] read_entry;
  logic        frame_begin;
  logic [1:0]  abort_tail_q;
  logic        hold;
  logic        stale_q;
  logic        result_drop;
  logic        status_push;
  logic        status_write_ready;

  // Each half leaves its own reset only once the other half is idle, and
  // clears its pointers then, so that no pointer jumps while the other domain
  // reads it. The views reset to running, so a half never acts on a view
  // older than its own reset.

  // emulator half state
  ssa_sync #(.WIDTH(2)) u_sync_lclk_state (
    .clk   (emu_clk),
    .rst_n (emu_rst_n),
    .d     ({lclk_idle_q, lclk_down_q}),
    .q     ({lclk_idle_seen, lclk_down_seen})
  );

  assign emu_down_next = emu_down_q & ~lclk_idle_seen;
  assign emu_running   = ~emu_idle_q & ~lclk_down_seen;
  assign emu_clear     = ~emu_down_next & ~emu_running;

  always_ff @(posedge emu_clk or negedge emu_rst_n) begin
    if (!emu_rst_n) begin
      emu_down_q <= 1'b1;
      emu_idle_q <= 1'b1;
    end else begin
      emu_down_q <= emu_down_next;
      emu_idle_q <= emu_down_next | lclk_down_seen;
    end
  end

  // host stream in
  assign fis_h2d_ready = emu_running & (discard_q | data_write_ready);
  assign accept        = fis_h2d_valid & fis_h2d_ready;
  assign push          = accept & ~discard_q;
  assign write_entry   = {~in_frame_q, fis_h2d_last, fis_h2d_data};

  // frame state, kept through an lclk reset
  always_ff @(posedge emu_clk or negedge emu_rst_n) begin
    if (!emu_rst_n) begin
      in_frame_q <= 1'b0;
      discard_q  <= 1'b0;
    end else begin
      if (accept) begin
        in_frame_q <= ~fis_h2d_last;
      end

      if (~emu_running & in_frame_q) begin
        discard_q <= 1'b1;
      end else if (accept & fis_h2d_last) begin
        discard_q <= 1'b0;
      end
    end
  end

  // frames owed a status
  // an lclk reset loses every status still owed, so each is reported as aborted
  assign emit_abort    = abort_owed_q != '0;
  assign status_pop    = status_read_valid & ~emit_abort;
  assign frame_owed    = push & fis_h2d_last;
  assign frame_aborted = accept & fis_h2d_last & discard_q;

  always_ff @(posedge emu_clk or negedge emu_rst_n) begin
    if (!emu_rst_n) begin
      owed_q       <= '0;
      abort_owed_q <= '0;
    end else if (~emu_running) begin
      owed_q       <= '0;
      abort_owed_q <= abort_owed_q + owed_q - 6'(emit_abort);
    end else begin
      owed_q       <= owed_q + 6'(frame_owed) - 6'(status_pop);
      abort_owed_q <= abort_owed_q + 6'(frame_aborted) - 6'(emit_abort);
    end
  end

  always_ff @(posedge emu_clk or negedge emu_rst_n) begin
    if (!emu_rst_n) begin
      status_valid_q <= 1'b0;
    end else begin
      status_valid_q <= emit_abort | status_pop;
    end
  end

  always_ff @(posedge emu_clk) begin
    if (emit_abort) begin
      status_q <= TX_RESULT_ABORTED;
    end else if (status_pop) begin
      status_q <= status_read_data;
    end
  end

  assign fis_h2d_status       = status_q;
  assign fis_h2d_status_valid = status_valid_q;

  ssa_async_fifo #(
    .WIDTH      (34),
    .ADDR_WIDTH (4)
  ) u_data_fifo (
    .write_clk    (emu_clk),
    .write_rst_n  (emu_rst_n),
    .write_active (emu_running),
    .write_clear  (emu_clear),
    .write_valid  (push),
    .write_ready  (data_write_ready),
    .write_data   (write_entry),
    .read_clk     (lclk),
    .read_rst_n   (lclk_rst_n),
    .read_active  (lclk_running),
    .read_clear   (lclk_clear),
    .read_valid   (data_read_valid),
    .read_ready   (tx_ready & ~hold),
    .read_data    (read_entry)
  );

  // lclk half state
  ssa_sync #(.WIDTH(2)) u_sync_emu_state (
    .clk   (lclk),
    .rst_n (lclk_rst_n),
    .d     ({emu_idle_q, emu_down_q}),
    .q     ({emu_idle_seen, emu_down_seen})
  );

  assign lclk_down_next = lclk_down_q & ~emu_idle_seen;
  assign lclk_running   = ~lclk_idle_q & ~emu_down_seen;
  assign lclk_clear     = ~lclk_down_next & ~lclk_running;

  always_ff @(posedge lclk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      lclk_down_q <= 1'b1;
      lclk_idle_q <= 1'b1;
    end else begin
      lclk_down_q <= lclk_down_next;
      lclk_idle_q <= lclk_down_next | emu_down_seen;
    end
  end

  // the link ends its open frame up to two cycles after tx_abort falls, so nothing is offered until then
  assign tx_abort = ~lclk_running;
  assign hold     = tx_abort | (abort_tail_q != '0);
  assign tx_valid = data_read_valid & ~hold;
  assign tx_dword = read_entry[31:0];
  assign tx_last  = read_entry[32];
  assign tx_first = read_entry[33];

  // results of frames begun before an emulator reset are dropped
  // the link holds one frame at a time, so every such result comes before the next frame begins
  assign frame_begin = tx_valid & tx_ready & tx_first;
  assign result_drop = tx_abort | stale_q;
  assign status_push = tx_result_valid & ~result_drop;

  always_ff @(posedge lclk or negedge lclk_rst_n) begin
    if (!lclk_rst_n) begin
      abort_tail_q <= '0;
      stale_q      <= 1'b0;
    end else begin
      if (tx_abort) begin
        abort_tail_q <= 2'd3;
      end else if (abort_tail_q != '0) begin
        abort_tail_q <= abort_tail_q - 2'd1;
      end

      if (tx_abort) begin
        stale_q <= 1'b1;
      end else if (frame_begin) begin
        stale_q <= 1'b0;
      end
    end
  end

  ssa_async_fifo #(
    .WIDTH      (2),
    .ADDR_WIDTH (2)
  ) u_status_fifo (
    .write_clk    (lclk),
    .write_rst_n  (lclk_rst_n),
    .write_active (lclk_running),
    .write_clear  (lclk_clear),
    .write_valid  (status_push),
    .write_ready  (status_write_ready),
    .write_data   (tx_result),
    .read_clk     (emu_clk),
    .read_rst_n   (emu_rst_n),
    .read_active  (emu_running),
    .read_clear   (emu_clear),
    .read_valid   (status_read_valid),
    .read_ready   (status_pop),
    .read_data    (status_read_data)
  );

`ifndef SYNTHESIS
  // the status fifo has no back pressure
  status_never_lost: assert property (@(posedge lclk) disable iff (!lclk_rst_n)
    status_push |-> status_write_ready);
`endif

endmodule
