module ssa_link_rx
  import ssa_lp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rx_data,
  input  logic [1:0]  rx_k,
  input  logic        rx_locked_in,
  input  logic        rx_decode_error,
  input  logic        frame_accept,
  input  logic        link_down,
  output code_t       rx_code,
  output logic        rx_received,
  output logic        rx_good,
  output logic        rx_locked,
  output logic        write_valid,
  output logic [35:0] write_data,
  input  logic        fifo_full
);

  logic [15:0] word_q;
  logic [1:0]  k_q;
  logic        locked_q;
  logic        error_q;
  logic        word_first;
  logic        dword_done;
  logic        second_q;
  logic [15:0] low_word_q;
  logic [1:0]  low_k_q;
  logic        low_error_q;
  logic [31:0] raw;
  logic [31:0] scramble_mask;
  code_t       raw_code;
  logic        raw_error;
  logic        d_valid_q;
  code_t       d_code_q;
  logic [31:0] d_data_q;
  logic        d_error_q;
  logic        cont_q;
  code_t       code_q;
  logic        good_q;
  logic        in_frame_q;
  logic        first_data_q;
  logic        first_out_q;
  logic        frame_error_q;
  logic        overflow_q;
  logic [31:0] held_new_q;
  logic [31:0] held_old_q;
  logic        held_new_valid_q;
  logic        held_old_valid_q;
  logic        data_ok;
  logic        sof;
  logic        eof;
  logic        eof_lost;
  logic        frame_end;
  logic        escape;
  logic [31:0] crc;
  logic        crc_busy;
  logic        crc_zero;
  logic [1:0]  end_status;
  logic        write_last;
  logic [31:0] write_dword;
  logic [1:0]  write_status;

  // first core register
  always_ff @(posedge clk) begin
    word_q <= rx_data;
    k_q    <= rx_k;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      error_q  <= 1'b0;
    end else begin
      locked_q <= rx_locked_in;
      error_q  <= rx_decode_error;
    end
  end

  // dword assembly
  assign word_first = k_q[0] && (word_q[7:0] == K28_5 || word_q[7:0] == K28_3);
  assign dword_done = second_q && !word_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      second_q <= 1'b0;
    else
      second_q <= !dword_done;
  end

  always_ff @(posedge clk) begin
    if (!dword_done) begin
      low_word_q  <= word_q;
      low_k_q     <= k_q;
      low_error_q <= error_q;
    end
  end

  // primitive decode and descrambler
  assign raw = {word_q, low_word_q};

  always_comb begin
    raw_error = low_error_q || error_q;
    if (low_k_q == 2'b01 && k_q == 2'b00) begin
      raw_code = prim_code(raw);
    end else if (low_k_q == 2'b00 && k_q == 2'b00) begin
      raw_code = CODE_DATA;
    end else begin
      raw_code  = CODE_UNKNOWN;
      raw_error = 1'b1;
    end
  end

  ssa_scrambler u_descrambler (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (data_ok),
    .first   (first_data_q),
    .mask    (scramble_mask)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      d_valid_q <= 1'b0;
    else
      d_valid_q <= dword_done;
  end

  always_ff @(posedge clk) begin
    if (dword_done) begin
      d_code_q  <= raw_code;
      d_error_q <= raw_error;
      d_data_q  <= raw ^ scramble_mask;
    end
  end

  // align drop and cont suppression
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cont_q <= 1'b0;
      code_q <= CODE_UNKNOWN;
    end else begin
      if (d_valid_q) begin
        if (d_code_q == CODE_CONT) begin
          cont_q <= 1'b1;
        end else if (d_code_q != CODE_ALIGN && d_code_q != CODE_DATA) begin
          cont_q <= 1'b0;
          code_q <= d_code_q;
        end else if (d_code_q == CODE_DATA && !cont_q) begin
          code_q <= CODE_DATA;
        end
      end
    end
  end

  // frame boundaries
  assign data_ok = d_valid_q && d_code_q == CODE_DATA && !cont_q && in_frame_q;
  assign sof     = d_valid_q && d_code_q == CODE_SOF && frame_accept && !in_frame_q;
  assign eof     = d_valid_q && d_code_q == CODE_EOF && in_frame_q;
  assign escape  = in_frame_q && ((d_valid_q && d_code_q == CODE_SYNC) || link_down);

  // wtrm inside a frame means that eof was lost to a decode error, and the frame ends as bad
  assign eof_lost  = d_valid_q && d_code_q == CODE_WTRM && in_frame_q;
  assign frame_end = eof || eof_lost;

  ssa_crc32 u_crc (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (data_ok),
    .first (first_data_q),
    .data  (d_data_q),
    .crc   (crc),
    .busy  (crc_busy)
  );

  // the crc dword entered the check two cycles before eof at the earliest, so crc is final here
  assign crc_zero   = (crc == '0) && !crc_busy;
  assign end_status = frame_error_q ? 2'b10 : (crc_zero && !overflow_q && !eof_lost ? 2'b00 : 2'b01);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q    <= 1'b0;
      first_data_q  <= 1'b0;
      first_out_q   <= 1'b0;
      frame_error_q <= 1'b0;
      overflow_q    <= 1'b0;
      good_q        <= 1'b0;
    end else begin
      if (sof) begin
        in_frame_q    <= 1'b1;
        first_data_q  <= 1'b1;
        first_out_q   <= 1'b1;
        frame_error_q <= 1'b0;
      end else if (frame_end || escape) begin
        in_frame_q <= 1'b0;
      end

      if (data_ok)
        first_data_q <= 1'b0;

      if (write_valid)
        first_out_q <= 1'b0;

      if (in_frame_q && d_valid_q && d_error_q && !cont_q)
        frame_error_q <= 1'b1;
      if (sof)
        overflow_q <= 1'b0;
      else if (write_valid && !write_last && fifo_full)
        overflow_q <= 1'b1;

      if (frame_end)
        good_q <= held_new_valid_q && end_status == 2'b00;
    end
  end

  // hold back two dwords so that the crc never leaves and the payload's last dword can carry last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_new_valid_q <= 1'b0;
      held_old_valid_q <= 1'b0;
    end else if (sof || frame_end || escape) begin
      held_new_valid_q <= 1'b0;
      held_old_valid_q <= 1'b0;
    end else if (data_ok) begin
      held_new_valid_q <= 1'b1;
      held_old_valid_q <= held_new_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (data_ok) begin
      held_new_q <= d_data_q;
      held_old_q <= held_new_q;
    end
  end

  // fifo write
  // escape goes first, because a link loss can meet a data dword or a frame end
  always_comb begin
    write_valid = 1'b0;
    write_last  = 1'b0;
    if (escape) begin
      write_valid = held_old_valid_q || held_new_valid_q;
      write_last  = 1'b1;
    end else if (frame_end) begin
      write_valid = held_old_valid_q;
      write_last  = 1'b1;
    end else if (data_ok) begin
      write_valid = held_old_valid_q;
    end
  end

  always_comb begin
    if (!write_last)
      write_status = 2'b00;
    else if (escape)
      write_status = 2'b10;
    else
      write_status = end_status;
  end

  // only an escape writes with the older dword empty
  assign write_dword = held_old_valid_q ? held_old_q : held_new_q;
  assign write_data  = {write_status, write_last, first_out_q, write_dword};

  assign rx_code     = code_q;
  assign rx_received = d_valid_q;
  assign rx_good     = good_q;
  assign rx_locked   = locked_q;

endmodule
