module ssa_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        first,
  input  logic [31:0] data,
  output logic [31:0] crc,
  output logic        busy
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;
  localparam logic [31:0] SEED = 32'h5232_5032;

  function automatic logic [31:0] shift_dword(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    for (int i = 0; i < 32; i++) begin
      if (result[31])
        result = {result[30:0], 1'b0} ^ POLY;
      else
        result = {result[30:0], 1'b0};
    end
    return result;
  endfunction

  function automatic logic [31:0][31:0] shift_matrix();
    logic [31:0][31:0] matrix;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = shift_dword(32'd1 << i);
      for (int j = 0; j < 32; j++)
        matrix[j][i] = column[j];
    end
    return matrix;
  endfunction

  localparam logic [31:0][31:0] MATRIX = shift_matrix();

  logic [31:0] sum_q;
  logic        sum_valid_q;
  logic [31:0] crc_q;
  logic [31:0] crc_next;

  // the register update is split over two cycles, so a dword may come only every other cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_valid_q <= 1'b0;
    else
      sum_valid_q <= valid;
  end

  always_ff @(posedge clk) begin
    if (valid)
      sum_q <= (first ? SEED : crc_q) ^ data;
  end

  always_comb begin
    for (int j = 0; j < 32; j++)
      crc_next[j] = ^(sum_q & MATRIX[j]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      crc_q <= SEED;
    else if (sum_valid_q)
      crc_q <= crc_next;
  end

  assign crc  = crc_q;
  assign busy = sum_valid_q;

`ifndef SYNTHESIS
  // the assertion reads the reset only to disable itself
  /* verilator lint_off SYNCASYNCNET */
  spacing: assert property (@(posedge clk) disable iff (!rst_n) !(valid && sum_valid_q));
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
