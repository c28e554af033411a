module ssa_tb_ahb (
  input  logic        clock,
  input  logic        reset_n,
  output logic        sel,
  output logic [11:0] addr,
  output logic [1:0]  trans,
  output logic        write,
  output logic [2:0]  size,
  output logic [2:0]  burst,
  output logic [3:0]  prot,
  output logic [31:0] wdata,
  input  logic [31:0] rdata,
  input  logic        readyout,
  input  logic        resp
);

  import ssa_tb_pkg::*;

  bit busy = 0;
  int wait_cycles = 0;
  int wait_limit = 24;

  initial begin
    sel = 0;
    addr = 12'h0;
    trans = 2'b00;
    write = 0;
    size = 3'b010;
    burst = 3'b000;
    prot = 4'b0011;
    wdata = 32'h0;
  end

  // one transfer, which hresetn may cut short
  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] value,
                        output logic [31:0] data, output bit error, output bit completed,
                        input logic [2:0] transfer_size = 3'b010, input logic [1:0] transfer_kind = 2'b10);
    bit previous_error = 0;
    while (busy)
      @(posedge clock);
    busy = 1;
    completed = 0;
    error = 0;
    data = 32'h0;

    // address phase
    sel <= 1;
    addr <= address;
    trans <= transfer_kind;
    write <= is_write;
    size <= transfer_size;
    do
      @(posedge clock);
    while (reset_n && !readyout);
    if (!reset_n) begin
      idle();
      busy = 0;
      return;
    end
    @(negedge clock);

    // data phase
    sel <= 0;
    trans <= 2'b00;
    write <= 0;
    wdata <= is_write ? value : 32'h0;
    wait_cycles = 0;
    previous_error = 0;
    forever begin
      @(posedge clock);
      if (!reset_n)
        break;
      if (readyout) begin
        error = resp;
        data = rdata;
        completed = 1;
        if (resp && !previous_error)
          fail($sformatf("ahb %03h: ERROR without its first cycle", address));
        if (resp && rdata !== 32'h0)
          fail($sformatf("ahb %03h: ERROR with read data %08h", address, rdata));
        break;
      end
      previous_error = resp;
      wait_cycles++;
      if (wait_cycles > wait_limit) begin
        fail($sformatf("ahb %03h: no HREADYOUT within %0d cycles", address, wait_limit));
        break;
      end
    end
    @(negedge clock);
    idle();
    busy = 0;
  endtask

  task automatic idle();
    sel <= 0;
    trans <= 2'b00;
    write <= 0;
  endtask

endmodule
