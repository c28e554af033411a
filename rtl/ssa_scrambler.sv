module ssa_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        first,
  output logic [31:0] mask
);

  localparam logic [15:0] TAPS = 16'hA011;
  localparam logic [15:0] SEED = 16'hFFFF;

  function automatic logic [15:0] step(input logic [15:0] state);
    if (state[15])
      return {state[14:0], 1'b0} ^ TAPS;
    else
      return {state[14:0], 1'b0};
  endfunction

  // bit i of a dword's mask is the top state bit after i steps, taken from bit 0 up
  function automatic logic [31:0][15:0] output_matrix();
    logic [31:0][15:0] matrix;
    logic [15:0] state;
    for (int j = 0; j < 16; j++) begin
      state = 16'd1 << j;
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = state[15];
        state = step(state);
      end
    end
    return matrix;
  endfunction

  function automatic logic [15:0][15:0] next_matrix();
    logic [15:0][15:0] matrix;
    logic [15:0] state;
    for (int j = 0; j < 16; j++) begin
      state = 16'd1 << j;
      for (int i = 0; i < 32; i++)
        state = step(state);
      for (int k = 0; k < 16; k++)
        matrix[k][j] = state[k];
    end
    return matrix;
  endfunction

  localparam logic [31:0][15:0] OUTPUT_MATRIX = output_matrix();
  localparam logic [15:0][15:0] NEXT_MATRIX   = next_matrix();

  logic [15:0] state_q;
  logic [15:0] current;

  assign current = first ? SEED : state_q;

  always_comb begin
    for (int i = 0; i < 32; i++)
      mask[i] = ^(current & OUTPUT_MATRIX[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= SEED;
    end else if (advance) begin
      for (int k = 0; k < 16; k++)
        state_q[k] <= ^(current & NEXT_MATRIX[k]);
    end
  end

endmodule
