module ssa_page_link_table (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      link_wr_valid,
  input  logic [3:0][5:0] link_wr_page,
  input  logic [3:0][5:0] link_wr_next,
  input  logic [3:0][5:0] link_rd_page,
  output logic [3:0][5:0] link_rd_next
);

  import ssa_pkg::PORT_COUNT;
  import ssa_pkg::PAGE_COUNT;

  logic [5:0] next_page_q [PAGE_COUNT];

  // entry writes, one router per page
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int page = 0; page < PAGE_COUNT; page++) begin
        next_page_q[page] <= '0;
      end
    end else begin
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int page = 0; page < PAGE_COUNT; page++) begin
          if (link_wr_valid[port] && link_wr_page[port] == 6'(page)) begin
            next_page_q[page] <= link_wr_next[port];
          end
        end
      end
    end
  end

  // combinational read of the table flops, so a link written in one cycle
  // is seen by a read in the next
  always_comb begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      link_rd_next[port] = '0;
      for (int page = 0; page < PAGE_COUNT; page++) begin
        if (link_rd_page[port] == 6'(page)) begin
          link_rd_next[port] = next_page_q[page];
        end
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  for (genvar port = 0; port < PORT_COUNT; port++) begin : check
    link_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      !link_wr_valid[port] || (link_wr_page[port] < 6'(PAGE_COUNT) && link_wr_next[port] < 6'(PAGE_COUNT)));
    for (genvar other = port + 1; other < PORT_COUNT; other++) begin : pair
      single_writer: assert property (@(posedge clk) disable iff (!rst_n)
        !(link_wr_valid[port] && link_wr_valid[other] && link_wr_page[port] == link_wr_page[other]));
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
