module ssa_d2h_bridge (
  input  logic        lclk,
  input  logic        lclk_rst_n,
  input  logic        emu_clk,
  input  logic        emu_rst_n,

  // lclk half
  input  logic        d2h_valid,
  output logic        d2h_ready,
  input  logic [31:0] d2h_dword,
  input  logic        d2h_last,
  input  logic        d2h_error,
  output logic        emu_flush,

  // emulator half
  output logic        fis_d2h_valid,
  input  logic        fis_d2h_ready,
  output logic [31:0] fis_d2h_data,
  output logic        fis_d2h_last,
  output logic        fis_d2h_error
);

  logic        lclk_down_q;
  logic        lclk_idle_q;
  logic        emu_down_seen;
  logic        emu_idle_seen;
  logic        lclk_down_next;
  logic        lclk_running;
  logic        lclk_clear;
  logic        write_ready;
  logic [33:0] write_entry;

  logic        emu_down_q;
  logic        emu_idle_q;
  logic        lclk_down_seen;
  logic        lclk_idle_seen;
  logic        emu_down_next;
  logic        emu_running;
  logic        emu_clear;
  logic        read_valid;
  logic        read_ready;
  logic [33:0] read_entry;
  logic        output_valid_q;
  logic [31:0] output_data_q;
  logic        output_last_q;
  logic        output_error_q;
  logic        frame_open_q;
  logic        abort_pending_q;
  logic        abort_needed;
  logic        output_free;
  logic        load_entry;
  logic        load_abort;

  // Each half leaves its own reset only once the other half is idle, and
  // clears its pointers then, so that no pointer jumps while the other domain
  // reads it. The views reset to running, so a half never acts on a view
  // older than its own reset.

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

  // the engine stops sending while it flushes, and any dword offered meanwhile is dropped
  assign emu_flush   = ~lclk_running;
  assign d2h_ready   = emu_flush | write_ready;
  assign write_entry = {d2h_error, d2h_last, d2h_dword};

  ssa_async_fifo #(
    .WIDTH      (34),
    .ADDR_WIDTH (4)
  ) u_fifo (
    .write_clk    (lclk),
    .write_rst_n  (lclk_rst_n),
    .write_active (lclk_running),
    .write_clear  (lclk_clear),
    .write_valid  (d2h_valid & ~emu_flush),
    .write_ready  (write_ready),
    .write_data   (write_entry),
    .read_clk     (emu_clk),
    .read_rst_n   (emu_rst_n),
    .read_active  (emu_running),
    .read_clear   (emu_clear),
    .read_valid   (read_valid),
    .read_ready   (read_ready),
    .read_data    (read_entry)
  );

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

  // output register
  assign output_free  = ~output_valid_q | fis_d2h_ready;
  assign abort_needed = abort_pending_q | (~emu_running & frame_open_q);
  assign load_abort   = output_free & abort_needed;
  assign load_entry   = output_free & ~abort_pending_q & read_valid;
  assign read_ready   = load_entry;

  always_ff @(posedge emu_clk or negedge emu_rst_n) begin
    if (!emu_rst_n) begin
      abort_pending_q <= 1'b0;
    end else begin
      abort_pending_q <= abort_needed & ~load_abort;
    end
  end

  // the frame state survives an lclk reset
  always_ff @(posedge emu_clk or negedge emu_rst_n) begin
    if (!emu_rst_n) begin
      output_valid_q <= 1'b0;
      frame_open_q   <= 1'b0;
    end else if (output_free) begin
      output_valid_q <= load_entry | load_abort;
      if (load_entry) begin
        frame_open_q <= ~read_entry[32];
      end else if (load_abort) begin
        frame_open_q <= 1'b0;
      end
    end
  end

  // an lclk reset ends the open frame with one aborted dword
  always_ff @(posedge emu_clk) begin
    if (load_entry) begin
      output_data_q <= read_entry[31:0];
    end else if (load_abort) begin
      output_data_q <= '0;
    end
  end

  // last and error are reset so that no control output is unknown
  always_ff @(posedge emu_clk or negedge emu_rst_n) begin
    if (!emu_rst_n) begin
      output_last_q  <= 1'b0;
      output_error_q <= 1'b0;
    end else if (load_entry) begin
      output_last_q  <= read_entry[32];
      output_error_q <= read_entry[33];
    end else if (load_abort) begin
      output_last_q  <= 1'b1;
      output_error_q <= 1'b1;
    end
  end

  assign fis_d2h_valid = output_valid_q;
  assign fis_d2h_data  = output_data_q;
  assign fis_d2h_last  = output_last_q;
  assign fis_d2h_error = output_error_q;

`ifndef SYNTHESIS
  // a half runs only once it has left the down state
  lclk_running_up: assert property (@(posedge lclk) disable iff (lclk_rst_n !== 1'b1)
    lclk_running |-> !lclk_down_q);
  emu_running_up: assert property (@(posedge emu_clk) disable iff (emu_rst_n !== 1'b1)
    emu_running |-> !emu_down_q);
`endif

endmodule
