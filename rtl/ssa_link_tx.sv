module ssa_link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_dword,
  input  logic        tx_last,
  input  logic        tx_abort,
  input  logic        fetch,
  input  logic        take,
  input  logic        end_valid,
  input  logic [1:0]  end_code,
  output logic        data_valid,
  output logic [31:0] data_dword,
  output logic        data_is_crc,
  output logic        tx_result_valid,
  output logic [1:0]  tx_result,
  output logic        busy
);

  logic        fetch_valid_q;
  logic [31:0] fetch_dword_q;
  logic        fetch_first_q;
  logic        frame_first_q;
  logic        last_taken_q;
  logic        send_valid_q;
  logic [31:0] send_dword_q;
  logic        send_is_crc_q;
  logic        crc_pending_q;
  logic        drop_q;
  logic        abort_seen_q;
  logic        result_valid_q;
  logic [1:0]  result_q;
  logic        pull;
  logic        load;
  logic        send_free;
  logic        move;
  logic        crc_load;
  logic        whole;
  logic        drop_done;
  logic [31:0] crc;
  logic        crc_busy;
  logic [31:0] scramble_mask;

  // stream side
  assign tx_ready  = drop_q || (fetch && !last_taken_q && !fetch_valid_q);
  assign pull      = tx_valid && tx_ready;
  assign load      = pull && !drop_q && !end_valid;
  assign whole     = last_taken_q || (pull && tx_last);
  assign drop_done = drop_q && ((pull && tx_last) || (abort_seen_q && !tx_abort));

  // crc and scrambler
  assign send_free = !send_valid_q || take;
  assign move      = fetch_valid_q && send_free && !crc_busy && !end_valid;
  assign crc_load  = crc_pending_q && send_free && !crc_busy && !end_valid;

  ssa_crc32 u_crc (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (move),
    .first (fetch_first_q),
    .data  (fetch_dword_q),
    .crc   (crc),
    .busy  (crc_busy)
  );

  ssa_scrambler u_scrambler (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (move || crc_load),
    .first   (move && fetch_first_q),
    .mask    (scramble_mask)
  );

  // fetch register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      frame_first_q <= 1'b1;
      last_taken_q  <= 1'b0;
      crc_pending_q <= 1'b0;
    end else if (end_valid) begin
      fetch_valid_q <= 1'b0;
      frame_first_q <= 1'b1;
      last_taken_q  <= 1'b0;
      crc_pending_q <= 1'b0;
    end else begin
      if (load) begin
        fetch_valid_q <= 1'b1;
        frame_first_q <= 1'b0;
      end else if (move) begin
        fetch_valid_q <= 1'b0;
      end

      if (load && tx_last)
        last_taken_q <= 1'b1;

      if (move && last_taken_q)
        crc_pending_q <= 1'b1;
      else if (crc_load)
        crc_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fetch_dword_q <= tx_dword;
      fetch_first_q <= frame_first_q;
    end
  end

  // scrambled dword for the framer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      send_valid_q <= 1'b0;
    else if (end_valid)
      send_valid_q <= 1'b0;
    else if (move || crc_load)
      send_valid_q <= 1'b1;
    else if (take)
      send_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (move) begin
      send_dword_q  <= fetch_dword_q ^ scramble_mask;
      send_is_crc_q <= 1'b0;
    end else if (crc_load) begin
      send_dword_q  <= crc ^ scramble_mask;
      send_is_crc_q <= 1'b1;
    end
  end

  // drop and result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q         <= 1'b0;
      abort_seen_q   <= 1'b0;
      result_valid_q <= 1'b0;
      result_q       <= 2'b00;
    end else begin
      abort_seen_q   <= tx_abort;
      result_valid_q <= 1'b0;
      if (end_valid) begin
        result_q <= end_code;
        if (whole)
          result_valid_q <= 1'b1;
        else
          drop_q <= 1'b1;
      end else if (drop_done) begin
        drop_q         <= 1'b0;
        result_valid_q <= 1'b1;
      end
    end
  end

  assign data_valid      = send_valid_q;
  assign data_dword      = send_dword_q;
  assign data_is_crc     = send_is_crc_q;
  assign tx_result_valid = result_valid_q;
  assign tx_result       = result_q;
  assign busy            = drop_q || result_valid_q;

endmodule
