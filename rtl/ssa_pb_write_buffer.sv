module ssa_pb_write_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [5:0]  in_page,
  input  logic [5:0]  in_word,
  input  logic [63:0] in_data,
  input  logic [1:0]  in_mask,
  output logic        head_valid,
  output logic [5:0]  head_page,
  output logic [5:0]  head_word,
  output logic [63:0] head_data,
  output logic [1:0]  head_mask,
  input  logic        head_pop
);

  logic        second_valid_q;
  logic [5:0]  second_page_q;
  logic [5:0]  second_word_q;
  logic [63:0] second_data_q;
  logic [1:0]  second_mask_q;
  logic        push;
  logic        load_head_from_input;
  logic        load_head_from_second;
  logic        load_second;

  // ready from state only, so that it never waits on the bank grant
  assign in_ready = ~second_valid_q;
  assign push = in_valid & in_ready;

  assign load_head_from_input  = push & (head_pop | ~head_valid);
  assign load_head_from_second = head_pop & ~push;
  assign load_second           = push & head_valid & ~head_pop;

  // occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      if (load_head_from_input) begin
        head_valid <= 1'b1;
      end else if (load_head_from_second) begin
        head_valid <= second_valid_q;
      end

      if (load_second) begin
        second_valid_q <= 1'b1;
      end else if (head_pop) begin
        second_valid_q <= 1'b0;
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (load_head_from_input) begin
      head_page <= in_page;
      head_word <= in_word;
      head_data <= in_data;
      head_mask <= in_mask;
    end else if (load_head_from_second) begin
      head_page <= second_page_q;
      head_word <= second_word_q;
      head_data <= second_data_q;
      head_mask <= second_mask_q;
    end

    if (load_second) begin
      second_page_q <= in_page;
      second_word_q <= in_word;
      second_data_q <= in_data;
      second_mask_q <= in_mask;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !head_pop || head_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule
