module ssa_page_buffer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       alloc_req,
  output logic [3:0]       alloc_grant,
  output logic [3:0][5:0]  alloc_page,
  output logic [3:0][5:0]  pages_held,

  input  logic [3:0]       wr_valid,
  output logic [3:0]       wr_ready,
  input  logic [3:0][5:0]  wr_page,
  input  logic [3:0][5:0]  wr_word,
  input  logic [3:0][63:0] wr_data,
  input  logic [3:0][1:0]  wr_mask,
  output logic [3:0]       wr_done,

  input  logic [3:0]       link_wr_valid,
  input  logic [3:0][5:0]  link_wr_page,
  input  logic [3:0][5:0]  link_wr_next,
  input  logic [3:0][5:0]  link_rd_page,
  output logic [3:0][5:0]  link_rd_next,

  input  logic [3:0]       rd_valid,
  output logic [3:0]       rd_ready,
  input  logic [3:0][5:0]  rd_page,
  input  logic [3:0][5:0]  rd_word,
  output logic [3:0]       rd_data_valid,
  output logic [3:0][63:0] rd_data,

  input  logic [3:0]       free_valid,
  input  logic [3:0][5:0]  free_page
);

  import ssa_pkg::PORT_COUNT;
  import ssa_pkg::BANK_COUNT;
  import ssa_pkg::PAGE_COUNT;

  localparam int READ_WAIT_LIMIT = 3;

  logic [3:0]        head_valid;
  logic [3:0][5:0]   head_page;
  logic [3:0][5:0]   head_word;
  logic [3:0][63:0]  head_data;
  logic [3:0][1:0]   head_mask;
  logic [3:0]        head_pop;

  logic [11:0][3:0]  write_request;
  logic [11:0][3:0]  read_request;
  logic [11:0][3:0]  write_grant;
  logic [11:0][3:0]  read_grant;
  logic [3:0][1:0]   read_wait_q;
  logic [3:0]        read_waited;

  logic [11:0]       bank_en;
  logic [11:0]       bank_we;
  logic [11:0][7:0]  bank_addr;
  logic [11:0][63:0] bank_wdata;
  logic [11:0][1:0]  bank_wmask;
  logic [11:0][63:0] bank_rdata;

  logic [3:0]        read_issued_q;
  logic [3:0]        read_addressed_q;
  logic [3:0][3:0]   read_bank_q;
  logic [3:0][3:0]   read_bank_delay_q;
  logic [3:0][11:0]  read_select_q;

  logic [3:0][63:0]  return_data;
  logic [5:0]        granted_page;
  logic [47:0]       page_free;

  // write buffers
  for (genvar port = 0; port < PORT_COUNT; port++) begin : write_port
    ssa_pb_write_buffer u_write_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (wr_valid[port]),
      .in_ready   (wr_ready[port]),
      .in_page    (wr_page[port]),
      .in_word    (wr_word[port]),
      .in_data    (wr_data[port]),
      .in_mask    (wr_mask[port]),
      .head_valid (head_valid[port]),
      .head_page  (head_page[port]),
      .head_word  (head_word[port]),
      .head_data  (head_data[port]),
      .head_mask  (head_mask[port]),
      .head_pop   (head_pop[port])
    );
  end

  // bank requests
  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      for (int port = 0; port < PORT_COUNT; port++) begin
        write_request[bank][port] = head_valid[port] && head_page[port][5:2] == 4'(bank);
        read_request[bank][port]  = rd_valid[port] && rd_page[port][5:2] == 4'(bank);
      end
    end
  end

  // read waiting time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait_q <= '0;
    end else begin
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (!rd_valid[port] || rd_ready[port]) begin
          read_wait_q[port] <= '0;
        end else if (read_wait_q[port] != 2'(READ_WAIT_LIMIT)) begin
          read_wait_q[port] <= read_wait_q[port] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      read_waited[port] = read_wait_q[port] == 2'(READ_WAIT_LIMIT);
    end
  end

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : bank_slot
    ssa_bank_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_request (write_request[bank]),
      .read_request  (read_request[bank]),
      .read_waited   (read_waited),
      .write_grant   (write_grant[bank]),
      .read_grant    (read_grant[bank])
    );
  end

  always_comb begin
    head_pop = '0;
    rd_ready = '0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      head_pop = head_pop | write_grant[bank];
      rd_ready = rd_ready | read_grant[bank];
    end
  end

  // crossbar into the banks
  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      bank_en[bank]    = (|write_grant[bank]) | (|read_grant[bank]);
      bank_we[bank]    = |write_grant[bank];
      bank_addr[bank]  = '0;
      bank_wdata[bank] = '0;
      bank_wmask[bank] = '0;
      for (int port = 0; port < PORT_COUNT; port++) begin
        if (write_grant[bank][port]) begin
          bank_addr[bank]  = bank_addr[bank] | {head_page[port][1:0], head_word[port]};
          bank_wdata[bank] = bank_wdata[bank] | head_data[port];
          bank_wmask[bank] = bank_wmask[bank] | head_mask[port];
        end
        if (read_grant[bank][port]) begin
          bank_addr[bank] = bank_addr[bank] | {rd_page[port][1:0], rd_word[port]};
        end
      end
    end
  end

  // memories
  ssa_sram_bank u_bank_0 (
    .clk (clk), .rst_n (rst_n), .en (bank_en[0]), .we (bank_we[0]), .addr (bank_addr[0]),
    .wdata (bank_wdata[0]), .wmask (bank_wmask[0]), .rdata (bank_rdata[0])
  );

  ssa_sram_bank u_bank_1 (
    .clk (clk), .rst_n (rst_n), .en (bank_en[1]), .we (bank_we[1]), .addr (bank_addr[1]),
    .wdata (bank_wdata[1]), .wmask (bank_wmask[1]), .rdata (bank_rdata[1])
  );

  ssa_sram_bank u_bank_2 (
    .clk (clk), .rst_n (rst_n), .en (bank_en[2]), .we (bank_we[2]), .addr (bank_addr[2]),
    .wdata (bank_wdata[2]), .wmask (bank_wmask[2]), .rdata (bank_rdata[2])
  );

  ssa_sram_bank u_bank_3 (
    .clk (clk), .rst_n (rst_n), .en (bank_en[3]), .we (bank_we[3]), .addr (bank_addr[3]),
    .wdata (bank_wdata[3]), .wmask (bank_wmask[3]), .rdata (bank_rdata[3])
  );

  ssa_sram_bank u_bank_4 (
    .clk (clk), .rst_n (rst_n), .en (bank_en[4]), .we (bank_we[4]), .addr (bank_addr[4]),
    .wdata (bank_wdata[4]), .wmask (bank_wmask[4]), .rdata (bank_rdata[4])
  );

  ssa_sram_bank u_bank_5 (
    .clk (clk), .rst_n (rst_n), .en (bank_en[5]), .we (bank_we[5]), .addr (bank_addr[5]),
    .wdata (bank_wdata[5]), .wmask (bank_wmask[5]), .rdata (bank_rdata[5])
  );

  ssa_sram_bank u_bank_6 (
    .clk (clk), .rst_n (rst_n), .en (bank_en[6]), .we (bank_we[6]), .addr (bank_addr[6]),
    .wdata (bank_wdata[6]), .wmask (bank_wmask[6]), .rdata (bank_rdata[6])
  );

  ssa_sram_bank u_bank_7 (
    .clk (clk), .rst_n (rst_n), .en (bank_en[7]), .we (bank_we[7]), .addr (bank_addr[7]),
    .wdata (bank_wdata[7]), .wmask (bank_wmask[7]), .rdata (bank_rdata[7])
  );

  ssa_sram_bank u_bank_8 (
    .clk (clk), .rst_n (rst_n), .en (bank_en[8]), .we (bank_we[8]), .addr (bank_addr[8]),
    .wdata (bank_wdata[8]), .wmask (bank_wmask[8]), .rdata (bank_rdata[8])
  );

  ssa_sram_bank u_bank_9 (
    .clk (clk), .rst_n (rst_n), .en (bank_en[9]), .we (bank_we[9]), .addr (bank_addr[9]),
    .wdata (bank_wdata[9]), .wmask (bank_wmask[9]), .rdata (bank_rdata[9])
  );

  ssa_sram_bank u_bank_10 (
    .clk (clk), .rst_n (rst_n), .en (bank_en[10]), .we (bank_we[10]), .addr (bank_addr[10]),
    .wdata (bank_wdata[10]), .wmask (bank_wmask[10]), .rdata (bank_rdata[10])
  );

  ssa_sram_bank u_bank_11 (
    .clk (clk), .rst_n (rst_n), .en (bank_en[11]), .we (bank_we[11]), .addr (bank_addr[11]),
    .wdata (bank_wdata[11]), .wmask (bank_wmask[11]), .rdata (bank_rdata[11])
  );

  // write completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_done <= '0;
    end else begin
      wr_done <= head_pop;
    end
  end

  // the bank select reaches the return mux three cycles after the grant,
  // behind the bank input register, the macro access and the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q    <= '0;
      read_addressed_q <= '0;
      read_select_q    <= '0;
      rd_data_valid    <= '0;
    end else begin
      read_issued_q    <= rd_ready;
      read_addressed_q <= read_issued_q;
      for (int port = 0; port < PORT_COUNT; port++) begin
        for (int bank = 0; bank < BANK_COUNT; bank++) begin
          read_select_q[port][bank] <= read_addressed_q[port] && read_bank_delay_q[port] == 4'(bank);
        end
        rd_data_valid[port] <= |read_select_q[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      read_bank_q[port]       <= rd_page[port][5:2];
      read_bank_delay_q[port] <= read_bank_q[port];
    end
  end

  // return mux, one and-or stage between the capture and port registers
  always_comb begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      return_data[port] = '0;
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        if (read_select_q[port][bank]) begin
          return_data[port] = return_data[port] | bank_rdata[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= return_data;
  end

  // free list and page links
  ssa_free_list u_free_list (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc_req   (alloc_req),
    .alloc_grant (alloc_grant),
    .alloc_page  (granted_page),
    .free_valid  (free_valid),
    .free_page   (free_page),
    .pages_held  (pages_held),
    .page_free   (page_free)
  );

  assign alloc_page = {PORT_COUNT{granted_page}};

  ssa_page_link_table u_page_link_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_wr_valid (link_wr_valid),
    .link_wr_page  (link_wr_page),
    .link_wr_next  (link_wr_next),
    .link_rd_page  (link_rd_page),
    .link_rd_next  (link_rd_next)
  );

  // a read, write or link of a free page means that a chain was followed
  // after replay had emptied it
  /* verilator lint_off SYNCASYNCNET */
  for (genvar port = 0; port < PORT_COUNT; port++) begin : check
    write_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      !wr_valid[port] || (wr_page[port] < 6'(PAGE_COUNT)));
    read_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      !rd_valid[port] || (rd_page[port] < 6'(PAGE_COUNT)));
    write_of_held_page: assert property (@(posedge clk) disable iff (!rst_n)
      !(wr_valid[port] && wr_ready[port]) || (!page_free[wr_page[port]]));
    read_of_held_page: assert property (@(posedge clk) disable iff (!rst_n)
      !rd_valid[port] || (!page_free[rd_page[port]]));
    link_of_held_page: assert property (@(posedge clk) disable iff (!rst_n)
      !link_wr_valid[port] || (!page_free[link_wr_page[port]] && !page_free[link_wr_next[port]]));
  end

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : check_bank
    single_writer: assert property (@(posedge clk) disable iff (!rst_n)
      (write_grant[bank] & (write_grant[bank] - 4'd1)) == 4'd0);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
