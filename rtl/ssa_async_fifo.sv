module ssa_async_fifo #(
  parameter int WIDTH      = 34,
  parameter int ADDR_WIDTH = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_active,
  input  logic             write_clear,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_active,
  input  logic             read_clear,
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
  logic                full;
  logic                push;

  logic [ADDR_WIDTH:0] read_binary_q;
  logic [ADDR_WIDTH:0] read_gray_q;
  logic [ADDR_WIDTH:0] read_binary_next;
  logic [ADDR_WIDTH:0] read_gray_next;
  logic [ADDR_WIDTH:0] write_gray_synced;
  logic                empty;
  logic                pop;

  // The pointers have no reset. The bridge clears each half synchronously,
  // and only while the other half is known to be idle, so that a pointer
  // never jumps while the other domain reads it.

  // write half
  assign full = write_gray_q == {~read_gray_synced[ADDR_WIDTH:ADDR_WIDTH-1],
                                 read_gray_synced[ADDR_WIDTH-2:0]};
  assign write_ready       = write_active & ~full;
  assign push              = write_valid & write_ready;
  assign write_binary_next = write_binary_q + (ADDR_WIDTH+1)'(push);
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_gray_next;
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
  assign read_valid       = read_active & ~empty;
  assign pop              = read_ready & read_valid;
  assign read_binary_next = read_binary_q + (ADDR_WIDTH+1)'(pop);
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);
  assign read_data        = memory[read_binary_q[ADDR_WIDTH-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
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
  write_gray_one_bit: assert property (@(posedge write_clk) disable iff (write_rst_n !== 1'b1)
    write_active & $past(write_active) |-> $countones(write_gray_q ^ $past(write_gray_q)) <= 1);
  read_gray_one_bit: assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1)
    read_active & $past(read_active) |-> $countones(read_gray_q ^ $past(read_gray_q)) <= 1);

  // a half is never cleared while it is active
  write_clear_idle: assert property (@(posedge write_clk) disable iff (write_rst_n !== 1'b1)
    !(write_clear & write_active));
  read_clear_idle: assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1)
    !(read_clear & read_active));
`endif

endmodule
