// One word transfer at a time. Stimulus changes 1 ns after the rising edge of
// hclk and outputs are read at the edge, so that neither races a netlist's
// zero-delay clock buffers.
task automatic ahb_transfer(input logic write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error);
  int waited;

  @(posedge hclk);
  #1;
  ahb_sel   = 1'b1;
  ahb_trans = 2'b10;
  ahb_write = write;
  ahb_addr  = address;
  ahb_size  = 3'b010;

  @(posedge hclk);
  #1;
  ahb_sel   = 1'b0;
  ahb_trans = 2'b00;
  ahb_write = 1'b0;
  ahb_wdata = wdata;

  waited = 0;
  forever begin
    @(posedge hclk);
    if (ahb_readyout === 1'b1)
      break;
    waited++;
    if (waited > 400) begin
      $display("AHB timeout address %03h", address);
      error = 1'bx;
      rdata = 'x;
      return;
    end
  end
  rdata = ahb_rdata;
  error = ahb_resp;
endtask

task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] wdata,
                              output logic error);
  logic [31:0] unused;
  ahb_transfer(1'b1, address, wdata, unused, error);
endtask

task automatic ahb_read_word(input logic [11:0] address, output logic [31:0] rdata,
                             output logic error);
  ahb_transfer(1'b0, address, 32'd0, rdata, error);
endtask
