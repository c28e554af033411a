module ssa_rx_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       write_valid,
  input  logic                       write_end,
  input  logic [WIDTH-1:0]           write_data,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] level,
  output logic                       read_valid,
  input  logic                       read_ready,
  output logic [WIDTH-1:0]           read_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LEVEL_BITS   = $clog2(DEPTH+1);

  logic [WIDTH-1:0]        memory [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [LEVEL_BITS-1:0]   level_q;
  logic                    out_valid_q;
  logic [WIDTH-1:0]        out_data_q;
  logic                    push;
  logic                    pop;

  // the last entry is kept for the write that ends a frame, which is never dropped
  assign full = level_q >= LEVEL_BITS'(DEPTH - 1);
  assign push = write_valid && (write_end || !full);
  assign pop  = (level_q != '0) && (!out_valid_q || read_ready);

  // storage
  always_ff @(posedge clk) begin
    if (push)
      memory[write_pointer_q] <= write_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      level_q         <= '0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q + 1'b1;
      if (pop)
        read_pointer_q <= read_pointer_q + 1'b1;
      level_q <= level_q + LEVEL_BITS'(push) - LEVEL_BITS'(pop);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid_q <= 1'b0;
    else if (pop)
      out_valid_q <= 1'b1;
    else if (read_ready)
      out_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop)
      out_data_q <= memory[read_pointer_q];
  end

  assign level      = level_q;
  assign read_valid = out_valid_q;
  assign read_data  = out_data_q;

endmodule
