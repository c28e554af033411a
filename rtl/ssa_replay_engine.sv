module ssa_replay_engine #(
  parameter int TAG_COUNT = 32,
  localparam int TAG_BITS = $clog2(TAG_COUNT)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                emu_flush,
  output logic                flush_start,

  // order queue
  input  logic                dword_valid,
  input  logic [31:0]         dword_out,
  output logic                dword_pop,
  input  logic                entry_valid,
  input  logic [1:0]          entry_kind,
  input  logic [12:0]         entry_value,
  output logic                entry_pop,
  input  logic                entry_flushed,

  // tag file replay port
  output logic [TAG_BITS-1:0] replay_read_tag,
  input  logic [5:0]          replay_head,
  input  logic [6:0]          replay_offset,
  input  logic [12:0]         replay_received,
  input  logic [12:0]         replay_replayed,
  output logic                replay_write,
  output logic [TAG_BITS-1:0] replay_write_tag,
  output logic [6:0]          replay_offset_in,
  output logic [12:0]         replay_replayed_in,

  // chain
  output logic                free_req,
  output logic [TAG_BITS-1:0] free_tag,
  output logic                free_whole,
  input  logic                free_done,
  input  logic                free_taken,

  // page reads
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [5:0]          rd_page,
  output logic [5:0]          rd_word,
  input  logic                rd_data_valid,
  input  logic [63:0]         rd_data,

  // d2h stream
  output logic                d2h_valid,
  input  logic                d2h_ready,
  output logic [31:0]         d2h_dword,
  output logic                d2h_last,
  output logic                d2h_error,

  output logic                ev_lost_fis,
  output logic                ev_abandoned_fis
);

  localparam logic [1:0] KIND_INLINE = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  localparam logic [4:0] DEPTH_LIMIT = 5'(TAG_COUNT - 1);

  typedef enum logic [1:0] {
    IDLE,
    INLINE,
    HEADER,
    PAYLOAD
  } state_t;

  state_t              state;
  logic [TAG_BITS-1:0] fis_tag;
  logic                identify;
  logic [2:0]          inline_remaining;
  logic                discard;
  logic                flush_seen;
  logic                flush_current;
  logic                sent_any;

  logic                page_valid;
  logic [5:0]          page;
  logic [6:0]          offset;
  logic [12:0]         replayed;
  logic [11:0]         fetched;
  logic [1:0]          lookup_pending;
  logic [1:0]          outstanding;
  logic                read_two;

  logic [63:0]         buffer_word [2];
  logic [1:0]          buffer_first_half;
  logic [1:0]          buffer_last_half;
  logic                grant_pointer;
  logic                buffer_write_pointer;
  logic                buffer_read_pointer;
  logic [1:0]          buffer_count;

  logic                half_sent;
  logic                send_half;
  logic [11:0]         send_dword;
  logic                sent_last;
  logic [7:0]          checksum_diff;

  logic                out_valid;
  logic [31:0]         out_dword;
  logic                out_last;
  logic                out_error;

  logic                flushing;
  logic                data_phase;
  logic                closed;
  logic [11:0]         fis_length;
  logic                fis_error;
  logic                can_load;
  logic [12:0]         available;
  logic [12:0]         port_available;
  logic [11:0]         fis_left;
  logic                one_ready;
  logic                two_ready;
  logic [1:0]          step;
  logic [7:0]          offset_after;
  logic                fetch_finished;
  logic                read_possible;
  logic                read_request;
  logic                read_grant;
  logic                read_advance;
  logic                tail_release;
  logic                read_done;
  logic                lookup_start;
  logic                buffer_pop;
  logic                buffer_push;

  logic                load;
  logic [31:0]         load_dword;
  logic                load_last;
  logic                load_error;
  logic                fis_end;

  logic [63:0]         send_word;
  logic [31:0]         payload_dword;
  logic [31:0]         rewritten_dword;
  logic [4:0]          depth_field;
  logic [4:0]          depth_limited;
  logic                payload_last;
  logic                payload_send;
  logic                header_send;
  logic                inline_send;

  // flush
  // the set of fises discarded is fixed in the flush's first cycle: the one
  // under replay, unless its last dword has gone, and those that the order
  // queue marks. later fises wait until the flush ends.
  assign flush_start = emu_flush && !flush_seen;
  assign flush_current = flush_start && state != IDLE && !sent_last;
  assign flushing = discard || flush_current;
  assign data_phase = state == HEADER || state == PAYLOAD;
  assign closed = entry_valid && entry_kind == KIND_END;
  assign fis_length = entry_value[11:0];
  assign fis_error = entry_value[12];
  assign can_load = !emu_flush && (!out_valid || d2h_ready);

  // page walk
  // the tag's dwords form one stream over its chain. replay reads only dwords
  // whose writes the bank has taken.
  assign available = replay_received - replayed;
  assign port_available = replay_received - replay_replayed;
  assign fis_left = fis_length - fetched;
  assign fetch_finished = closed && fis_left == 12'd0;
  assign one_ready = closed ? !fetch_finished : available != 13'd0;
  assign two_ready = !offset[0] && (closed ? fis_left >= 12'd2 : available >= 13'd2);

  assign read_possible = data_phase && page_valid && !free_req && !rd_valid && one_ready;
  // a word that leaves the buffer in this cycle frees its slot for this request,
  // since a read returns at least five cycles after it is asked for
  assign read_request = read_possible && !flushing
                        && {1'b0, outstanding} + {1'b0, buffer_count} - {2'b0, buffer_pop} < 3'd2;
  assign rd_page = page;
  assign rd_word = offset[6:1];
  assign read_grant = rd_valid && rd_ready;
  assign read_advance = read_grant || (read_possible && flushing);
  assign step = (read_grant ? read_two : two_ready) ? 2'd2 : 2'd1;
  assign offset_after = {1'b0, offset} + {6'd0, step};

  // a page is freed once its last read is granted, since the bank has then
  // taken the read ahead of any later writer of the page. at the end of a fis
  // the chain unit frees a partly read tail only when nothing more is to come.
  assign tail_release = data_phase && fetch_finished && page_valid && !free_req && !rd_valid;
  assign lookup_start = data_phase && !page_valid && !free_req && lookup_pending == 2'd0
                        && (closed ? !fetch_finished : port_available >= 13'd2);
  assign read_done = fetch_finished && !page_valid && !free_req && !rd_valid && lookup_pending == 2'd0;

  assign replay_read_tag = fis_tag;
  assign free_tag = fis_tag;
  assign replay_write_tag = fis_tag;
  assign replay_offset_in = offset;
  assign replay_replayed_in = replayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_valid <= 1'b0;
      page <= 6'd0;
      offset <= 7'd0;
      replayed <= 13'd0;
      fetched <= 12'd0;
      lookup_pending <= 2'd0;
      free_req <= 1'b0;
      free_whole <= 1'b0;
      outstanding <= 2'd0;
      rd_valid <= 1'b0;
      read_two <= 1'b0;
      replay_write <= 1'b0;
    end else begin
      // rd_valid is a flop that only a grant or a flush clears, to keep the
      // arbiter's same-cycle grant off the request logic
      if (read_grant || flushing) begin
        rd_valid <= 1'b0;
      end else if (read_request) begin
        rd_valid <= 1'b1;
        read_two <= two_ready;
      end

      if (state == IDLE) begin
        fetched <= 12'd0;
      end else if (read_advance) begin
        fetched <= fetched + {10'd0, step};
      end

      // the file gets the working offset and count a cycle after each change
      replay_write <= read_advance || (free_done && free_taken);

      if (read_advance && offset_after[7]) begin
        free_req <= 1'b1;
        free_whole <= 1'b1;
      end else if (tail_release) begin
        free_req <= 1'b1;
        free_whole <= 1'b0;
      end else if (free_done) begin
        free_req <= 1'b0;
      end

      // the second wait lets the port catch up with the last write-back
      if (lookup_start) begin
        lookup_pending <= 2'd1;
      end else if (lookup_pending == 2'd1) begin
        lookup_pending <= 2'd2;
      end else begin
        lookup_pending <= 2'd0;
      end

      if (free_done) begin
        page_valid <= 1'b0;
      end else if (lookup_pending == 2'd2) begin
        page_valid <= 1'b1;
        page <= replay_head;
      end

      if (free_done && free_taken) begin
        offset <= 7'd0;
      end else if (lookup_pending == 2'd2) begin
        offset <= replay_offset;
        replayed <= replay_replayed;
      end else if (read_advance) begin
        offset <= offset_after[6:0];
        replayed <= replayed + {11'd0, step};
      end

      outstanding <= outstanding + {1'b0, read_grant} - {1'b0, rd_data_valid};
    end
  end

  // read-ahead buffer
  assign buffer_push = rd_data_valid && !flushing;

  // reads return in grant order, so the halves of each read are kept by grant
  // and the k-th return lands at the same index
  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_word[buffer_write_pointer] <= rd_data;
    end

    if (read_grant) begin
      buffer_first_half[grant_pointer] <= offset[0];
      buffer_last_half[grant_pointer] <= offset[0] || read_two;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_pointer <= 1'b0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      buffer_count <= 2'd0;
    end else if (flushing) begin
      grant_pointer <= 1'b0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (read_grant) begin
        grant_pointer <= !grant_pointer;
      end

      if (buffer_push) begin
        buffer_write_pointer <= !buffer_write_pointer;
      end

      if (buffer_pop) begin
        buffer_read_pointer <= !buffer_read_pointer;
      end

      buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
    end
  end

  // identify rewrite
  assign send_word = buffer_word[buffer_read_pointer];
  assign send_half = half_sent || buffer_first_half[buffer_read_pointer];
  assign payload_dword = send_half ? send_word[63:32] : send_word[31:0];
  assign depth_field = payload_dword[20:16];
  // at TAG_COUNT 32 the limit is 31 and the comparison is constant
  /* verilator lint_off CMPCONST */
  assign depth_limited = depth_field > DEPTH_LIMIT ? DEPTH_LIMIT : depth_field;
  /* verilator lint_on CMPCONST */

  always_comb begin
    rewritten_dword = payload_dword;
    if (identify && send_dword == 12'd37) begin
      rewritten_dword[20:16] = depth_limited;
    end
    if (identify && send_dword == 12'd127 && payload_dword[23:16] == 8'ha5) begin
      rewritten_dword[31:24] = payload_dword[31:24] + checksum_diff;
    end
  end

  // send selection
  assign inline_send = state == INLINE && dword_valid && (flushing || can_load);
  assign header_send = state == HEADER && dword_valid && (closed || page_valid)
                       && (flushing || can_load);
  // a dword leaves only once a later dword of the fis has been read or the end
  // entry is in, so that the last one always carries last and the status
  assign payload_send = state == PAYLOAD && !flushing && !sent_last && buffer_count != 2'd0 && can_load
                        && (closed || send_dword + 12'd1 < fetched);
  assign payload_last = closed && send_dword == fis_length - 12'd1;
  assign buffer_pop = payload_send && (send_half == buffer_last_half[buffer_read_pointer] || payload_last);
  assign dword_pop = inline_send || header_send;

  always_comb begin
    load = 1'b0;
    load_dword = dword_out;
    load_last = 1'b0;
    load_error = 1'b0;

    if (inline_send && !flushing) begin
      load = 1'b1;
      load_last = inline_remaining == 3'd1;
    end else if (header_send && !flushing) begin
      load = 1'b1;
      load_last = closed && fis_length == 12'd0;
      load_error = load_last && fis_error;
    end else if (payload_send) begin
      load = 1'b1;
      load_dword = rewritten_dword;
      load_last = payload_last;
      load_error = payload_last && fis_error;
    end
  end

  always_comb begin
    fis_end = 1'b0;
    entry_pop = 1'b0;

    case (state)
      IDLE: begin
        entry_pop = entry_valid;
      end

      INLINE: begin
        fis_end = inline_send && inline_remaining == 3'd1;
      end

      HEADER: begin
        fis_end = header_send && closed && fis_length == 12'd0;
        entry_pop = fis_end;
      end

      PAYLOAD: begin
        fis_end = read_done && outstanding == 2'd0 && (sent_last || flushing);
        entry_pop = fis_end;
      end

      default: begin
      end
    endcase
  end

  // fis sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fis_tag <= '0;
      identify <= 1'b0;
      inline_remaining <= 3'd0;
      discard <= 1'b0;
      flush_seen <= 1'b0;
      sent_any <= 1'b0;
      half_sent <= 1'b0;
      send_dword <= 12'd0;
      sent_last <= 1'b0;
      checksum_diff <= 8'd0;
      ev_lost_fis <= 1'b0;
      ev_abandoned_fis <= 1'b0;
    end else begin
      ev_lost_fis <= 1'b0;
      ev_abandoned_fis <= 1'b0;

      flush_seen <= emu_flush;
      if (flush_current) begin
        discard <= 1'b1;
      end

      if (load) begin
        sent_any <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (entry_valid) begin
            fis_tag <= TAG_BITS'(entry_value[4:0]);
            identify <= entry_value[5];
            inline_remaining <= entry_value[2:0];
            discard <= entry_flushed || flush_start;
            sent_any <= 1'b0;
            half_sent <= 1'b0;
            send_dword <= 12'd0;
            sent_last <= 1'b0;
            checksum_diff <= 8'd0;
            state <= entry_kind == KIND_DATA ? HEADER : INLINE;
          end
        end

        INLINE: begin
          if (inline_send) begin
            inline_remaining <= inline_remaining - 3'd1;
          end
        end

        HEADER: begin
          if (header_send && !fis_end) begin
            state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (payload_send) begin
            send_dword <= send_dword + 12'd1;
            half_sent <= !buffer_pop;
            if (payload_last) begin
              sent_last <= 1'b1;
            end
            if (identify && send_dword == 12'd37) begin
              checksum_diff <= {3'd0, depth_field - depth_limited};
            end
          end
        end

        default: begin
        end
      endcase

      if (fis_end) begin
        state <= IDLE;
        if (flushing && state != INLINE && sent_any) begin
          ev_abandoned_fis <= 1'b1;
        end else if (flushing) begin
          ev_lost_fis <= 1'b1;
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_error <= 1'b0;
    end else if (emu_flush) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_last <= load_last;
      out_error <= load_error;
    end else if (d2h_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_dword <= load_dword;
    end
  end

  assign d2h_valid = out_valid && !emu_flush;
  assign d2h_dword = out_dword;
  assign d2h_last = out_last;
  assign d2h_error = out_error;

`ifndef SYNTHESIS
  // the checks sample rst_n on the clock for disable iff, and no flop is built from it
  /* verilator lint_off SYNCASYNCNET */
  property reads_stored_dwords;
    @(posedge clk) disable iff (!rst_n) read_grant && !closed |-> available >= 13'(read_two ? 2 : 1);
  endproperty

  property port_not_ahead;
    @(posedge clk) disable iff (!rst_n) page_valid |-> available <= 13'(48 * 128);
  endproperty

  property entry_order;
    @(posedge clk) disable iff (!rst_n) state == IDLE && entry_valid |-> entry_kind != KIND_END;
  endproperty

  property inline_length;
    @(posedge clk) disable iff (!rst_n) state == IDLE && entry_valid && entry_kind == KIND_INLINE
      |-> entry_value[2:0] != 3'd0;
  endproperty

  property read_return;
    @(posedge clk) disable iff (!rst_n) rd_data_valid |-> outstanding != 2'd0;
  endproperty

  assert property (reads_stored_dwords);
  assert property (port_not_ahead);
  assert property (entry_order);
  assert property (inline_length);
  assert property (read_return);
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
