module ssa_free_list (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      alloc_req,
  output logic [3:0]      alloc_grant,
  output logic [5:0]      alloc_page,
  input  logic [3:0]      free_valid,
  input  logic [3:0][5:0] free_page,
  output logic [3:0][5:0] pages_held,
  output logic [47:0]     page_free
);

  import ssa_pkg::PORT_COUNT;
  import ssa_pkg::BANK_COUNT;
  import ssa_pkg::PAGE_COUNT;

  localparam int PAGES_PER_BANK = PAGE_COUNT / BANK_COUNT;

  logic [3:0][11:0] current_bank_q;
  logic [3:0]       holding_q;
  logic [3:0][5:0]  held_next;
  logic [1:0]       last_port_q;
  logic [3:0]       requesting;
  logic [3:0]       chosen_port;

  logic [11:0]      bank_free;
  logic [11:0][3:0] first_slot;
  logic [11:0][1:0] first_slot_index;
  logic [3:0][11:0] busy_banks;
  logic [3:0][11:0] quiet_banks;
  logic [3:0][11:0] bank_pool;
  logic [3:0][11:0] first_bank;
  logic [11:0]      chosen_bank;
  logic [5:0]       chosen_page;
  logic [47:0]      freed_pages;
  logic [47:0]      taken_pages;

  // a port asks again only after the cycle in which its grant is visible,
  // so a request register that drops on the grant does not take two pages
  assign requesting = alloc_req & ~alloc_grant;

  // lowest free page of every bank
  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      bank_free[bank] = |page_free[bank * PAGES_PER_BANK +: PAGES_PER_BANK];
      first_slot[bank] = '0;
      first_slot_index[bank] = '0;
      for (int slot = PAGES_PER_BANK - 1; slot >= 0; slot--) begin
        if (page_free[bank * PAGES_PER_BANK + slot]) begin
          first_slot[bank] = '0;
          first_slot[bank][slot] = 1'b1;
          first_slot_index[bank] = 2'(slot);
        end
      end
    end
  end

  // a port counts as writing the bank of its last page while it holds any
  // page, and the lowest free bank that no other port writes is preferred
  always_comb begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      busy_banks[port] = '0;
      for (int other = 0; other < PORT_COUNT; other++) begin
        if (other != port && holding_q[other]) begin
          busy_banks[port] = busy_banks[port] | current_bank_q[other];
        end
      end
      quiet_banks[port] = bank_free & ~busy_banks[port];
      bank_pool[port] = (|quiet_banks[port]) ? quiet_banks[port] : bank_free;
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        first_bank[port][bank] = bank_pool[port][bank]
                               & ~(|(bank_pool[port] & 12'((1 << bank) - 1)));
      end
    end
  end

  // round robin over requesting ports
  // keep the index unsigned, because a size cast of a signed int stays signed
  // and synthesis then reads indices 2 and 3 as negative, so out of range
  always_comb begin
    chosen_port = '0;
    if (|bank_free) begin
      for (int step = PORT_COUNT; step >= 1; step--) begin
        if (requesting[last_port_q + 2'(step)]) begin
          chosen_port = '0;
          chosen_port[last_port_q + 2'(step)] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    chosen_bank = '0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (chosen_port[port]) begin
        chosen_bank = chosen_bank | first_bank[port];
      end
    end

    chosen_page = '0;
    taken_pages = '0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      if (chosen_bank[bank]) begin
        chosen_page = chosen_page | {4'(bank), first_slot_index[bank]};
        taken_pages[bank * PAGES_PER_BANK +: PAGES_PER_BANK] = first_slot[bank];
      end
    end
  end

  // page map and counts
  always_comb begin
    freed_pages = '0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      if (free_valid[port]) begin
        freed_pages[free_page[port]] = 1'b1;
      end
      held_next[port] = pages_held[port];
      if (chosen_port[port] && !free_valid[port]) begin
        held_next[port] = pages_held[port] + 6'd1;
      end else if (!chosen_port[port] && free_valid[port]) begin
        held_next[port] = pages_held[port] - 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_free      <= '1;
      alloc_grant    <= '0;
      alloc_page     <= '0;
      last_port_q    <= 2'd3;
      current_bank_q <= '0;
      pages_held     <= '0;
      holding_q      <= '0;
    end else begin
      page_free   <= (page_free | freed_pages) & ~taken_pages;
      alloc_grant <= chosen_port;
      if (|chosen_port) begin
        alloc_page <= chosen_page;
      end

      for (int port = 0; port < PORT_COUNT; port++) begin
        if (chosen_port[port]) begin
          last_port_q          <= 2'(port);
          current_bank_q[port] <= chosen_bank;
        end
        pages_held[port] <= held_next[port];
        holding_q[port]  <= held_next[port] != 6'd0;
      end
    end
  end

  // page ownership checks
  /* verilator lint_off SYNCASYNCNET */
  for (genvar port = 0; port < PORT_COUNT; port++) begin : check
    free_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      !free_valid[port] || (free_page[port] < 6'(PAGE_COUNT)));
    free_of_held_page: assert property (@(posedge clk) disable iff (!rst_n)
      !free_valid[port] || (!page_free[free_page[port]] && pages_held[port] != 6'd0));
    for (genvar other = port + 1; other < PORT_COUNT; other++) begin : pair
      single_free: assert property (@(posedge clk) disable iff (!rst_n)
        !(free_valid[port] && free_valid[other] && free_page[port] == free_page[other]));
    end
  end

  alloc_of_free_page: assert property (@(posedge clk) disable iff (!rst_n)
    !(|chosen_port) || page_free[chosen_page]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
