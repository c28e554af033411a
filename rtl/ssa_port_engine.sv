module ssa_port_engine #(
  parameter int TAG_COUNT = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // receive stream from the link
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_dword,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic [1:0]  rx_end_status,
  output logic        rx_hold,

  // host snoop
  input  logic        host_valid,
  input  logic [31:0] host_dword,
  input  logic        host_first,

  // page allocation
  output logic        alloc_req,
  input  logic        alloc_grant,
  input  logic [5:0]  alloc_page,
  input  logic [5:0]  pages_held,
  input  logic [5:0]  quota,

  // page writes
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [5:0]  wr_page,
  output logic [5:0]  wr_word,
  output logic [63:0] wr_data,
  output logic [1:0]  wr_mask,
  input  logic        wr_done,

  // link table
  output logic        link_wr_valid,
  output logic [5:0]  link_wr_page,
  output logic [5:0]  link_wr_next,
  output logic [5:0]  link_rd_page,
  input  logic [5:0]  link_rd_next,

  // page reads and frees
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [5:0]  rd_page,
  output logic [5:0]  rd_word,
  input  logic        rd_data_valid,
  input  logic [63:0] rd_data,
  output logic        free_valid,
  output logic [5:0]  free_page,

  // d2h stream
  output logic        d2h_valid,
  input  logic        d2h_ready,
  output logic [31:0] d2h_dword,
  output logic        d2h_last,
  output logic        d2h_error,
  input  logic        emu_flush,

  // events
  output logic        ev_dropped_long,
  output logic        ev_bad_tag,
  output logic        ev_lost_fis,
  output logic        ev_abandoned_fis
);

  localparam int TAG_BITS = $clog2(TAG_COUNT);

  if (TAG_COUNT < 8 || TAG_COUNT > 32) begin : g_tag_count_range
    $error("TAG_COUNT must lie between 8 and 32");
  end

  logic                dword_write;
  logic [31:0]         dword_in;
  logic                dword_commit;
  logic                dword_discard;
  logic [3:0]          dword_space;
  logic                entry_push;
  logic [1:0]          entry_kind_in;
  logic [12:0]         entry_value_in;
  logic                entry_full;
  logic                dword_valid;
  logic [31:0]         dword_out;
  logic                dword_pop;
  logic                entry_valid;
  logic [1:0]          entry_kind;
  logic [12:0]         entry_value;
  logic                entry_pop;
  logic                entry_flushed;
  logic                flush_start;

  logic                append_req;
  logic [TAG_BITS-1:0] append_tag;
  logic [5:0]          append_page;
  logic                append_done;
  logic                writer_active;
  logic                free_req;
  logic [TAG_BITS-1:0] free_tag;
  logic                free_whole;
  logic                free_done;
  logic                free_taken;

  logic [TAG_BITS-1:0] link_read_tag;
  logic [1:0]          link_state;
  logic [23:0]         link_remaining;
  logic [12:0]         link_received;
  logic [6:0]          link_write_offset;
  logic [5:0]          link_tail;
  logic                link_nonempty;
  logic [TAG_BITS-1:0] link_write_tag;
  logic                link_count_write;
  logic [1:0]          link_state_in;
  logic [23:0]         link_remaining_in;
  logic                link_position_write;
  logic [12:0]         link_received_in;
  logic [6:0]          link_write_offset_in;

  logic [TAG_BITS-1:0] chain_read_tag;
  logic [5:0]          chain_head;
  logic [5:0]          chain_tail;
  logic [5:0]          chain_pages;
  logic [6:0]          chain_write_offset;
  logic [6:0]          chain_replay_offset;
  logic                chain_write;
  logic [TAG_BITS-1:0] chain_write_tag;
  logic [5:0]          chain_head_in;
  logic [5:0]          chain_tail_in;
  logic [5:0]          chain_pages_in;

  logic [TAG_BITS-1:0] replay_read_tag;
  logic [5:0]          replay_head;
  logic [6:0]          replay_offset;
  logic [12:0]         replay_received;
  logic [12:0]         replay_replayed;
  logic                replay_write;
  logic [TAG_BITS-1:0] replay_write_tag;
  logic [6:0]          replay_offset_in;
  logic [12:0]         replay_replayed_in;

  ssa_fis_router #(
    .TAG_COUNT(TAG_COUNT)
  ) u_router (
    .clk,
    .rst_n,
    .rx_valid,
    .rx_ready,
    .rx_dword,
    .rx_first,
    .rx_last,
    .rx_end_status,
    .rx_hold,
    .host_valid,
    .host_dword,
    .host_first,
    .dword_write,
    .dword_in,
    .dword_commit,
    .dword_discard,
    .dword_space,
    .entry_push,
    .entry_kind_in,
    .entry_value_in,
    .entry_full,
    .quota,
    .pages_held,
    .alloc_req,
    .alloc_grant,
    .alloc_page,
    .append_req,
    .append_tag,
    .append_page,
    .append_done,
    .writer_active,
    .link_read_tag,
    .link_state,
    .link_remaining,
    .link_received,
    .link_write_offset,
    .link_tail,
    .link_nonempty,
    .link_write_tag,
    .link_count_write,
    .link_state_in,
    .link_remaining_in,
    .link_position_write,
    .link_received_in,
    .link_write_offset_in,
    .wr_valid,
    .wr_ready,
    .wr_page,
    .wr_word,
    .wr_data,
    .wr_mask,
    .wr_done,
    .ev_dropped_long,
    .ev_bad_tag
  );

  ssa_order_queue u_queue (
    .clk,
    .rst_n,
    .dword_write,
    .dword_in,
    .dword_commit,
    .dword_discard,
    .dword_space,
    .entry_push,
    .entry_kind_in,
    .entry_value_in,
    .entry_full,
    .dword_valid,
    .dword_out,
    .dword_pop,
    .entry_valid,
    .entry_kind,
    .entry_value,
    .entry_pop,
    .entry_flushed,
    .flush_start
  );

  ssa_pe_chain #(
    .TAG_COUNT(TAG_COUNT)
  ) u_chain (
    .clk,
    .rst_n,
    .append_req,
    .append_tag,
    .append_page,
    .append_done,
    .free_req,
    .free_tag,
    .free_whole,
    .free_done,
    .free_taken,
    .writer_active,
    .writer_tag (append_tag),
    .chain_read_tag,
    .chain_head,
    .chain_tail,
    .chain_pages,
    .chain_write_offset,
    .chain_replay_offset,
    .chain_write,
    .chain_write_tag,
    .chain_head_in,
    .chain_tail_in,
    .chain_pages_in,
    .link_wr_valid,
    .link_wr_page,
    .link_wr_next,
    .link_rd_page,
    .link_rd_next,
    .free_valid,
    .free_page
  );

  ssa_tag_file #(
    .TAG_COUNT(TAG_COUNT)
  ) u_tags (
    .clk,
    .rst_n,
    .link_read_tag,
    .link_state,
    .link_remaining,
    .link_received,
    .link_write_offset,
    .link_tail,
    .link_nonempty,
    .link_write_tag,
    .link_count_write,
    .link_state_in,
    .link_remaining_in,
    .link_position_write,
    .link_received_in,
    .link_write_offset_in,
    .chain_read_tag,
    .chain_head,
    .chain_tail,
    .chain_pages,
    .chain_write_offset,
    .chain_replay_offset,
    .chain_write,
    .chain_write_tag,
    .chain_head_in,
    .chain_tail_in,
    .chain_pages_in,
    .replay_read_tag,
    .replay_head,
    .replay_offset,
    .replay_received,
    .replay_replayed,
    .replay_write,
    .replay_write_tag,
    .replay_offset_in,
    .replay_replayed_in
  );

  ssa_replay_engine #(
    .TAG_COUNT(TAG_COUNT)
  ) u_replay (
    .clk,
    .rst_n,
    .emu_flush,
    .flush_start,
    .dword_valid,
    .dword_out,
    .dword_pop,
    .entry_valid,
    .entry_kind,
    .entry_value,
    .entry_pop,
    .entry_flushed,
    .replay_read_tag,
    .replay_head,
    .replay_offset,
    .replay_received,
    .replay_replayed,
    .replay_write,
    .replay_write_tag,
    .replay_offset_in,
    .replay_replayed_in,
    .free_req,
    .free_tag,
    .free_whole,
    .free_done,
    .free_taken,
    .rd_valid,
    .rd_ready,
    .rd_page,
    .rd_word,
    .rd_data_valid,
    .rd_data,
    .d2h_valid,
    .d2h_ready,
    .d2h_dword,
    .d2h_last,
    .d2h_error,
    .ev_lost_fis,
    .ev_abandoned_fis
  );

endmodule
