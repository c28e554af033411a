module ssa_fis_router #(
  parameter int TAG_COUNT = 32,
  localparam int TAG_BITS = $clog2(TAG_COUNT)
) (
  input  logic                clk,
  input  logic                rst_n,

  // receive stream
  input  logic                rx_valid,
  output logic                rx_ready,
  input  logic [31:0]         rx_dword,
  input  logic                rx_first,
  input  logic                rx_last,
  input  logic [1:0]          rx_end_status,
  output logic                rx_hold,

  // host snoop
  input  logic                host_valid,
  // only the type, c bit and command of a host frame are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         host_dword,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                host_first,

  // order queue
  output logic                dword_write,
  output logic [31:0]         dword_in,
  output logic                dword_commit,
  output logic                dword_discard,
  input  logic [3:0]          dword_space,
  output logic                entry_push,
  output logic [1:0]          entry_kind_in,
  output logic [12:0]         entry_value_in,
  input  logic                entry_full,

  // pages and chain
  input  logic [5:0]          quota,
  input  logic [5:0]          pages_held,
  output logic                alloc_req,
  input  logic                alloc_grant,
  input  logic [5:0]          alloc_page,
  output logic                append_req,
  output logic [TAG_BITS-1:0] append_tag,
  output logic [5:0]          append_page,
  input  logic                append_done,
  output logic                writer_active,

  // tag file link port
  output logic [TAG_BITS-1:0] link_read_tag,
  input  logic [1:0]          link_state,
  input  logic [23:0]         link_remaining,
  input  logic [12:0]         link_received,
  input  logic [6:0]          link_write_offset,
  input  logic [5:0]          link_tail,
  input  logic                link_nonempty,
  output logic [TAG_BITS-1:0] link_write_tag,
  output logic                link_count_write,
  output logic [1:0]          link_state_in,
  output logic [23:0]         link_remaining_in,
  output logic                link_position_write,
  output logic [12:0]         link_received_in,
  output logic [6:0]          link_write_offset_in,

  // page writes
  output logic                wr_valid,
  input  logic                wr_ready,
  output logic [5:0]          wr_page,
  output logic [5:0]          wr_word,
  output logic [63:0]         wr_data,
  output logic [1:0]          wr_mask,
  input  logic                wr_done,

  output logic                ev_dropped_long,
  output logic                ev_bad_tag
);

  localparam logic [1:0] KIND_INLINE = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  localparam logic [7:0] TYPE_DATA = 8'h46;
  localparam logic [7:0] TYPE_DMA_SETUP = 8'h41;
  localparam logic [7:0] TYPE_PIO_SETUP = 8'h5f;

  localparam logic [1:0] TAG_IDLE = 2'd0;
  localparam logic [1:0] TAG_ACTIVE = 2'd1;
  localparam logic [1:0] TAG_COMPLETE = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    INLINE,
    LONG,
    OPEN,
    LOAD,
    DATA,
    DRAIN,
    CLOSE
  } state_t;

  state_t              state;
  logic [2:0]          inline_count;
  logic                is_dma_setup;
  logic                is_pio_setup;
  logic [4:0]          setup_tag;
  logic [TAG_BITS-1:0] current_tag;
  logic                identify_armed;
  logic [11:0]         payload_count;
  logic [31:0]         pair_dword;
  logic                pair_valid;
  logic [5:0]          page;
  logic                page_ready;
  logic                spare_valid;
  logic [5:0]          spare_page;
  logic                waiting_spare;
  logic [3:0]          alloc_wait;
  logic                final_done;
  logic [11:0]         close_length;
  logic                close_error;
  logic                overrun;

  logic [1:0]          work_state;
  logic [23:0]         work_remaining;
  logic [12:0]         work_received;
  logic [6:0]          work_offset;
  logic                continue_tail;

  logic [31:0]         setup_count;
  logic                count_load;
  logic [TAG_BITS-1:0] count_load_tag;
  logic [1:0]          count_load_state;
  logic [23:0]         count_load_dwords;
  logic                idle_pending;
  logic [31:0]         commit_count;
  logic [23:0]         commit_dwords;
  logic                count_known;

  logic [3:0]          pending_write_single;
  logic [3:0]          pending_write_final;
  logic [1:0]          pending_write_pointer;
  logic [1:0]          pending_read_pointer;
  logic                done_single;
  logic                done_final;
  logic                payload_take;
  logic                payload_overrun;
  logic                work_write;
  logic                idle_write;

  logic                accept;
  logic                end_good;
  logic                quota_reached;
  logic                final_write;
  logic                write_accept;
  logic                inline_commit;
  logic [4:0]          commit_tag;
  logic                commit_dma_setup;
  logic                commit_pio_setup;
  logic                host_command;
  logic                snoop_untagged;
  logic                snoop_identify;
  logic                data_open;
  logic                need_page;
  logic                page_usable;
  logic                write_now;

  assign accept = rx_valid && rx_ready;
  assign end_good = rx_end_status == 2'b00;
  assign quota_reached = pages_held >= quota;
  // a data fis past 2048 payload dwords (8 KB, the SATA limit) is cut there and
  // ends with error, so that the length and page counts stay bounded
  assign final_write = rx_last || payload_count == 12'd2047;

  // stream control
  always_comb begin
    rx_ready = 1'b0;
    rx_hold = 1'b0;

    case (state)
      IDLE: begin
        rx_ready = (dword_space != 4'd0 && !entry_full) || !rx_first;
        rx_hold = dword_space == 4'd0 || entry_full;
      end

      INLINE: begin
        rx_ready = inline_count == 3'd7 || (dword_space != 4'd0 && (!rx_last || !entry_full));
        rx_hold = dword_space == 4'd0 || entry_full;
      end

      LONG, DRAIN: begin
        rx_ready = 1'b1;
      end

      DATA: begin
        rx_ready = (!work_offset[0] && !final_write) || (page_usable && wr_ready);
        rx_hold = (page_usable && !wr_ready) || (waiting_spare && (quota_reached || alloc_wait[3]));
      end

      CLOSE: begin
        rx_hold = entry_full;
      end

      default: begin
      end
    endcase
  end

  // page writes
  // a fis that continues a tail page at an odd offset writes its first dword alone
  assign page_usable = page_ready || append_done;
  assign write_now = work_offset[0] || final_write;
  assign wr_valid = state == DATA && page_usable && rx_valid && write_now;
  assign wr_page = page;
  assign wr_word = work_offset[6:1];
  assign wr_data = work_offset[0] ? {rx_dword, pair_dword} : {32'd0, rx_dword};
  assign wr_mask = work_offset[0] ? {1'b1, pair_valid} : 2'b01;
  assign write_accept = wr_valid && wr_ready;
  assign payload_take = state == DATA && accept;

  // order queue writes
  assign data_open = state == IDLE && accept && rx_first && rx_dword[7:0] == TYPE_DATA;

  always_comb begin
    dword_write = 1'b0;
    dword_commit = 1'b0;
    dword_discard = 1'b0;
    inline_commit = 1'b0;
    entry_push = 1'b0;
    entry_kind_in = KIND_INLINE;
    entry_value_in = 13'd0;

    case (state)
      IDLE: begin
        if (accept && rx_first) begin
          dword_write = 1'b1;
          if (data_open) begin
            dword_commit = 1'b1;
            entry_push = 1'b1;
            entry_kind_in = KIND_DATA;
            entry_value_in = {7'd0, identify_armed, 5'(current_tag)};
          end else if (rx_last && end_good) begin
            dword_commit = 1'b1;
            inline_commit = 1'b1;
            entry_push = 1'b1;
            entry_value_in = 13'd1;
          end else if (rx_last) begin
            dword_discard = 1'b1;
          end
        end
      end

      INLINE: begin
        if (accept) begin
          if (inline_count == 3'd7) begin
            dword_discard = 1'b1;
          end else begin
            dword_write = 1'b1;
            if (rx_last && end_good) begin
              dword_commit = 1'b1;
              inline_commit = 1'b1;
              entry_push = 1'b1;
              entry_value_in = {10'd0, inline_count + 3'd1};
            end else if (rx_last) begin
              dword_discard = 1'b1;
            end
          end
        end
      end

      CLOSE: begin
        if ((close_length == 12'd0 || final_done) && !entry_full) begin
          entry_push = 1'b1;
          entry_kind_in = KIND_END;
          entry_value_in = {close_error, close_length};
        end
      end

      default: begin
      end
    endcase
  end

  assign dword_in = rx_dword;

  // current tag sources
  assign commit_tag = inline_count == 3'd1 ? rx_dword[4:0] : setup_tag;
  assign commit_dma_setup = inline_commit && is_dma_setup && state == INLINE;
  assign commit_pio_setup = inline_commit && (state == IDLE ? rx_dword[7:0] == TYPE_PIO_SETUP : is_pio_setup);

  assign host_command = host_valid && host_first && host_dword[7:0] == 8'h27 && host_dword[15];
  assign snoop_untagged = host_command && host_dword[23:16] != 8'h60 && host_dword[23:16] != 8'h61;
  assign snoop_identify = host_command && host_dword[23:16] == 8'hec;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_tag <= '0;
      identify_armed <= 1'b0;
      ev_bad_tag <= 1'b0;
    end else begin
      ev_bad_tag <= 1'b0;

      // a drive fis that sets the tag wins over a host command in the same cycle
      if (commit_dma_setup && {1'b0, commit_tag} < 6'(TAG_COUNT)) begin
        current_tag <= TAG_BITS'(commit_tag);
      end else if (commit_dma_setup) begin
        ev_bad_tag <= 1'b1;
      end else if (commit_pio_setup || snoop_untagged) begin
        current_tag <= '0;
      end

      if (snoop_identify) begin
        identify_armed <= 1'b1;
      end else if (data_open) begin
        identify_armed <= 1'b0;
      end
    end
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      inline_count <= 3'd0;
      is_dma_setup <= 1'b0;
      is_pio_setup <= 1'b0;
      setup_tag <= 5'd0;
      payload_count <= 12'd0;
      close_length <= 12'd0;
      close_error <= 1'b0;
      ev_dropped_long <= 1'b0;
    end else begin
      ev_dropped_long <= 1'b0;

      case (state)
        IDLE: begin
          if (accept && rx_first) begin
            inline_count <= 3'd1;
            is_dma_setup <= rx_dword[7:0] == TYPE_DMA_SETUP;
            is_pio_setup <= rx_dword[7:0] == TYPE_PIO_SETUP;
            payload_count <= 12'd0;
            if (data_open && rx_last) begin
              close_length <= 12'd0;
              close_error <= !end_good;
              state <= CLOSE;
            end else if (data_open) begin
              state <= OPEN;
            end else if (!rx_last) begin
              state <= INLINE;
            end
          end
        end

        INLINE: begin
          if (accept) begin
            inline_count <= inline_count + 3'd1;
            if (inline_count == 3'd1) begin
              setup_tag <= rx_dword[4:0];
            end

            if (inline_count == 3'd7) begin
              ev_dropped_long <= 1'b1;
              state <= rx_last ? IDLE : LONG;
            end else if (rx_last) begin
              state <= IDLE;
            end
          end
        end

        LONG: begin
          if (accept && rx_last) begin
            state <= IDLE;
          end
        end

        // two cycles for the context read, which then holds every earlier
        // write to the tag, the chain unit's included
        OPEN: begin
          state <= LOAD;
        end

        LOAD: begin
          state <= DATA;
        end

        DATA: begin
          if (accept) begin
            payload_count <= payload_count + 12'd1;
            if (final_write) begin
              close_length <= payload_count + 12'd1;
              close_error <= !rx_last || !end_good || overrun || payload_overrun;
              state <= rx_last ? CLOSE : DRAIN;
            end
          end
        end

        DRAIN: begin
          if (accept && rx_last) begin
            state <= CLOSE;
          end
        end

        CLOSE: begin
          if (entry_push) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (payload_take && !work_offset[0]) begin
      pair_dword <= rx_dword;
    end
  end

  // page allocation and append
  // one spare page is held whenever the quota allows, idle included, and a page
  // change then costs only the append. the receive fifo's hold threshold leaves
  // no room for an allocation at line rate.
  assign continue_tail = link_nonempty && link_write_offset != 7'd0;
  assign need_page = (state == LOAD && !continue_tail)
                     || (payload_take && !final_write && work_offset == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_req <= 1'b0;
      alloc_wait <= 4'd0;
      append_req <= 1'b0;
      page_ready <= 1'b0;
      page <= 6'd0;
      spare_valid <= 1'b0;
      spare_page <= 6'd0;
      waiting_spare <= 1'b0;
      append_tag <= '0;
    end else begin
      if (alloc_grant) begin
        alloc_req <= 1'b0;
      end else if (!spare_valid && !quota_reached) begin
        alloc_req <= 1'b1;
      end

      if (!alloc_req) begin
        alloc_wait <= 4'd0;
      end else if (!alloc_wait[3]) begin
        alloc_wait <= alloc_wait + 4'd1;
      end

      if (data_open) begin
        page_ready <= 1'b0;
      end

      if (state == LOAD && continue_tail) begin
        page <= link_tail;
        page_ready <= 1'b1;
      end

      if (need_page) begin
        page_ready <= 1'b0;
        if (spare_valid) begin
          page <= spare_page;
          spare_valid <= 1'b0;
          append_req <= 1'b1;
        end else if (alloc_grant) begin
          page <= alloc_page;
          append_req <= 1'b1;
        end else begin
          waiting_spare <= 1'b1;
        end
      end else if (alloc_grant && waiting_spare) begin
        page <= alloc_page;
        waiting_spare <= 1'b0;
        append_req <= 1'b1;
      end else if (alloc_grant) begin
        spare_page <= alloc_page;
        spare_valid <= 1'b1;
      end

      if (append_done) begin
        append_req <= 1'b0;
        page_ready <= 1'b1;
      end

      if (data_open) begin
        append_tag <= current_tag;
      end
    end
  end

  assign append_page = page;

  // write completion
  // dwords received move only when the bank takes a write. the last write of a
  // fis is known from final_done, and replay learns of it from the end entry.
  assign done_single = pending_write_single[pending_read_pointer];
  assign done_final = pending_write_final[pending_read_pointer];

  always_ff @(posedge clk) begin
    if (write_accept) begin
      pending_write_single[pending_write_pointer] <= wr_mask != 2'b11;
      pending_write_final[pending_write_pointer] <= final_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write_pointer <= 2'd0;
      pending_read_pointer <= 2'd0;
      final_done <= 1'b0;
    end else begin
      if (write_accept) begin
        pending_write_pointer <= pending_write_pointer + 2'd1;
      end

      if (wr_done) begin
        pending_read_pointer <= pending_read_pointer + 2'd1;
      end

      if (data_open) begin
        final_done <= 1'b0;
      end else if (wr_done && done_final) begin
        final_done <= 1'b1;
      end
    end
  end

  // working context
  // the open fis keeps its tag's link-side fields here and writes them back
  // every cycle. remaining is in dwords, rounded up from the byte count.
  assign payload_overrun = payload_take && work_state == TAG_COMPLETE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_state <= TAG_IDLE;
      work_remaining <= 24'd0;
      work_received <= 13'd0;
      work_offset <= 7'd0;
      pair_valid <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (state == LOAD) begin
        work_state <= link_state;
        work_remaining <= link_remaining;
        work_offset <= continue_tail ? link_write_offset : 7'd0;
      end else if (payload_take) begin
        work_offset <= work_offset + 7'd1;
        if (work_state == TAG_ACTIVE) begin
          work_remaining <= work_remaining - 24'd1;
        end
        if (work_state == TAG_ACTIVE && work_remaining == 24'd1) begin
          work_state <= TAG_COMPLETE;
        end
      end

      if (state == LOAD) begin
        work_received <= link_received;
      end else if (wr_done) begin
        work_received <= work_received + (done_single ? 13'd1 : 13'd2);
      end

      if (data_open) begin
        pair_valid <= 1'b0;
      end else if (payload_take) begin
        pair_valid <= !write_now;
      end

      if (data_open) begin
        overrun <= 1'b0;
      end else if (payload_overrun) begin
        overrun <= 1'b1;
      end
    end
  end

  assign writer_active = state == OPEN || state == LOAD || state == DATA || state == DRAIN
                         || (state == CLOSE && close_length != 12'd0);

  // transfer counts
  // a dma setup gives its byte count in dword 5 and a pio setup in dword 4
  // bits [15:0]. a count above 32 MB, past any ata command, leaves the tag idle.
  assign commit_count = is_pio_setup ? {16'd0, inline_count == 3'd4 ? rx_dword[15:0] : setup_count[15:0]}
                                     : setup_count;
  assign commit_dwords = commit_count[25:2] + {23'd0, commit_count[1:0] != 2'd0};
  assign count_known = state == INLINE && commit_count[31:26] == 6'd0
                       && (is_pio_setup ? inline_count == 3'd4 : inline_count == 3'd6);

  always_ff @(posedge clk) begin
    if (state == INLINE && accept && inline_count == (is_pio_setup ? 3'd4 : 3'd5)) begin
      setup_count <= rx_dword;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_load <= 1'b0;
      count_load_tag <= '0;
      count_load_state <= TAG_IDLE;
      count_load_dwords <= 24'd0;
      idle_pending <= 1'b0;
      link_read_tag <= '0;
    end else begin
      count_load <= (commit_dma_setup && {1'b0, commit_tag} < 6'(TAG_COUNT)) || commit_pio_setup;
      count_load_tag <= commit_pio_setup ? '0 : TAG_BITS'(commit_tag);
      count_load_state <= !count_known ? TAG_IDLE : commit_count[25:0] == 26'd0 ? TAG_COMPLETE : TAG_ACTIVE;
      count_load_dwords <= commit_dwords;

      if (snoop_untagged) begin
        idle_pending <= 1'b1;
      end else if (idle_write || (count_load && count_load_tag == '0)) begin
        idle_pending <= 1'b0;
      end

      link_read_tag <= state == IDLE ? current_tag : append_tag;
    end
  end

  // link port writes
  // the open fis owns the port. a non-queued command makes tag 0 idle once no
  // fis is open, and a setup loaded meanwhile for tag 0 supersedes it.
  assign work_write = state == DATA || state == DRAIN || (state == CLOSE && close_length != 12'd0);
  assign link_write_tag = work_write ? append_tag : count_load ? count_load_tag : '0;
  assign idle_write = idle_pending && !count_load && (state == IDLE || state == INLINE || state == LONG);
  assign link_count_write = work_write || count_load || idle_write;
  assign link_state_in = work_write ? work_state : count_load ? count_load_state : TAG_IDLE;
  assign link_remaining_in = work_write ? work_remaining : count_load_dwords;
  assign link_position_write = work_write;
  assign link_received_in = work_received;
  assign link_write_offset_in = work_offset;

`ifndef SYNTHESIS
  // the checks sample rst_n on the clock for disable iff, and no flop is built from it
  /* verilator lint_off SYNCASYNCNET */
  property pending_bound;
    @(posedge clk) disable iff (!rst_n)
      write_accept |-> pending_write_pointer + 2'd1 != pending_read_pointer;
  endproperty

  property load_outside_fis;
    @(posedge clk) disable iff (!rst_n) count_load |-> !work_write;
  endproperty

  assert property (pending_bound);
  assert property (load_outside_fis);
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
