module ssa_lp_tx_framer
  import ssa_lp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_down,
  input  code_t       want,
  input  logic [31:0] data_dword,
  output logic        accept,
  output code_t       sent_code,
  output logic        request_started,
  output logic        hold_started,
  output logic [15:0] tx_data,
  output logic [1:0]  tx_k
);

  // a pair is started early only while nothing new is to be sent, and at the latest after 254 dwords
  localparam logic [7:0] ALIGN_EARLY = 8'd240;
  localparam logic [7:0] ALIGN_FORCE = 8'd254;

  logic        phase_q;
  logic        slot;
  logic [31:0] dword_q;
  logic        dword_k_q;
  logic [15:0] word_q;
  logic [1:0]  word_k_q;
  code_t       last_q;
  logic [1:0]  run_q;
  logic [7:0]  align_count_q;
  logic        align_second_q;
  logic        change;
  logic        align_now;
  logic [31:0] next_dword;
  logic        next_k;
  logic        starting;
  logic        started_q;
  code_t       next_last;
  logic [1:0]  next_run;
  logic        junk_advance;
  logic [31:0] junk;

  assign slot      = phase_q;
  assign change    = want != last_q;
  assign align_now = align_second_q || align_count_q >= ALIGN_FORCE || (align_count_q >= ALIGN_EARLY && !change);

  ssa_scrambler u_junk (
    .clk     (clk),
    .rst_n   (rst_n),
    .advance (junk_advance),
    .first   (1'b0),
    .mask    (junk)
  );

  // dword select
  always_comb begin
    next_dword   = PRIM_ALIGN;
    next_k       = 1'b1;
    next_last    = last_q;
    next_run     = run_q;
    accept       = 1'b0;
    junk_advance = 1'b0;
    starting     = 1'b0;
    if (link_down) begin
      next_last = CODE_UNKNOWN;
      next_run  = 2'd0;
    end else if (align_now) begin
      next_dword = PRIM_ALIGN;
    end else if (want == CODE_DATA) begin
      if (run_q == 2'd3) begin
        // data after cont junk would be ignored, so the primitive goes out once more first
        next_dword = prim_dword(last_q);
        next_run   = 2'd1;
      end else begin
        next_dword = data_dword;
        next_k     = 1'b0;
        next_last  = CODE_DATA;
        next_run   = 2'd0;
        accept     = slot;
      end
    end else begin
      accept = slot;
      if (want != last_q || run_q == 2'd0) begin
        next_dword = prim_dword(want);
        next_last  = want;
        next_run   = 2'd1;
        starting   = 1'b1;
      end else if (run_q == 2'd1) begin
        next_dword = prim_dword(want);
        next_run   = 2'd2;
      end else if (run_q == 2'd2) begin
        next_dword = PRIM_CONT;
        next_run   = 2'd3;
      end else begin
        next_dword   = junk;
        next_k       = 1'b0;
        junk_advance = slot;
      end
    end
  end

  assign hold_started = accept && want == CODE_HOLD && last_q != CODE_HOLD;

  // a new primitive has begun on the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      started_q <= 1'b0;
    else
      started_q <= slot && starting;
  end

  assign sent_code       = last_q;
  assign request_started = started_q;

  // dword register and align spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q        <= 1'b0;
      dword_q        <= PRIM_ALIGN;
      dword_k_q      <= 1'b1;
      last_q         <= CODE_UNKNOWN;
      run_q          <= 2'd0;
      align_count_q  <= 8'd0;
      align_second_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
      if (slot) begin
        dword_q   <= next_dword;
        dword_k_q <= next_k;
        last_q    <= next_last;
        run_q     <= next_run;
        if (link_down) begin
          align_count_q  <= 8'd0;
          align_second_q <= 1'b0;
        end else if (align_now) begin
          align_second_q <= !align_second_q;
          align_count_q  <= 8'd0;
        end else begin
          align_count_q <= align_count_q + 1'b1;
        end
      end
    end
  end

  // word split
  // the lane idles at zero in reset, while tx_control holds electrical idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q   <= '0;
      word_k_q <= 2'b00;
    end else if (phase_q) begin
      word_q   <= dword_q[31:16];
      word_k_q <= 2'b00;
    end else begin
      word_q   <= dword_q[15:0];
      word_k_q <= {1'b0, dword_k_q};
    end
  end

  assign tx_data = word_q;
  assign tx_k    = word_k_q;

endmodule
