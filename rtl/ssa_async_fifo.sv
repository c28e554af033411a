module ssa_async_fifo #(
  parameter int WIDTH      = 34,
  parameter int ADDR_WIDTH = 4
) (
  input  logic             write_clk,
  // only the assertions sample the resets
  /* verilator lint_off SYNCASYNCNET */
  input  logic             write_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic             read_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDR_WIDTH:0] write_binary_q;
  logic [ADDR_WIDTH:0] write_gray_q;
  logic [ADDR_WIDTH:0] write_binary_next;
  logic [ADDR_WIDTH:0] write_gray_next;
  logic [ADDR_WIDTH:0] read_gray_synced;
  logic                write_active_q;
  logic                full;
  logic                push;

  logic [ADDR_WIDTH:0] read_binary_q;
  logic [ADDR_WIDTH:0] read_gray_q;
  logic [ADDR_WIDTH:0] read_binary_next;
  logic [ADDR_WIDTH:0] read_gray_next;
  logic [ADDR_WIDTH:0] write_gray_synced;
  logic                empty;
  logic                pop;

  // write half
  assign full = write_gray_q == {~read_gray_synced[ADDR_WIDTH:ADDR_WIDTH-1],
                                 read_gray_synced[ADDR_WIDTH-2:0]};
  assign write_ready       = write_active_q & ~full;
  assign push              = write_valid & write_ready;
  assign write_binary_next = write_binary_q + (ADDR_WIDTH+1)'(push);
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
      write_active_q <= 1'b0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_gray_next;
      write_active_q <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      memory[write_binary_q[ADDR_WIDTH-1:0]] <= write_data;
    end
  end

  ssa_sync #(.WIDTH(ADDR_WIDTH+1)) u_sync_read_pointer (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_synced)
  );

  // read half
  assign empty            = read_gray_q == write_gray_synced;
  assign read_valid       = ~empty;
  assign pop              = read_ready & ~empty;
  assign read_binary_next = read_binary_q + (ADDR_WIDTH+1)'(pop);
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);
  assign read_data        = memory[read_binary_q[ADDR_WIDTH-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_gray_next;
    end
  end

  ssa_sync #(.WIDTH(ADDR_WIDTH+1)) u_sync_write_pointer (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_synced)
  );

`ifndef SYNTHESIS
  // pointers cross as gray code
  write_gray_one_bit: assert property (@(posedge write_clk) disable iff (!write_rst_n)
    $countones(write_gray_q ^ $past(write_gray_q)) <= 1);
  read_gray_one_bit: assert property (@(posedge read_clk) disable iff (!read_rst_n)
    $countones(read_gray_q ^ $past(read_gray_q)) <= 1);
`endif

endmodule
