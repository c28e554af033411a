module ssa_tag_file #(
  parameter int TAG_COUNT = 32,
  localparam int TAG_BITS = $clog2(TAG_COUNT)
) (
  input  logic                clk,
  input  logic                rst_n,

  // link side
  input  logic [TAG_BITS-1:0] link_read_tag,
  output logic [1:0]          link_state,
  output logic [23:0]         link_remaining,
  output logic [12:0]         link_received,
  output logic [6:0]          link_write_offset,
  output logic [5:0]          link_tail,
  output logic                link_nonempty,
  input  logic [TAG_BITS-1:0] link_write_tag,
  input  logic                link_count_write,
  input  logic [1:0]          link_state_in,
  input  logic [23:0]         link_remaining_in,
  input  logic                link_position_write,
  input  logic [12:0]         link_received_in,
  input  logic [6:0]          link_write_offset_in,

  // buffer side
  input  logic [TAG_BITS-1:0] chain_read_tag,
  output logic [5:0]          chain_head,
  output logic [5:0]          chain_tail,
  output logic [5:0]          chain_pages,
  output logic [6:0]          chain_write_offset,
  output logic [6:0]          chain_replay_offset,
  input  logic                chain_write,
  input  logic [TAG_BITS-1:0] chain_write_tag,
  input  logic [5:0]          chain_head_in,
  input  logic [5:0]          chain_tail_in,
  input  logic [5:0]          chain_pages_in,

  // replay side
  input  logic [TAG_BITS-1:0] replay_read_tag,
  output logic [5:0]          replay_head,
  output logic [6:0]          replay_offset,
  output logic [12:0]         replay_received,
  output logic [12:0]         replay_replayed,
  input  logic                replay_write,
  input  logic [TAG_BITS-1:0] replay_write_tag,
  input  logic [6:0]          replay_offset_in,
  input  logic [12:0]         replay_replayed_in
);

  // context fields, 84 bits per tag
  logic [1:0]  state [TAG_COUNT];
  logic [23:0] remaining [TAG_COUNT];
  logic [12:0] received [TAG_COUNT];
  logic [6:0]  write_offset [TAG_COUNT];
  logic [5:0]  head [TAG_COUNT];
  logic [5:0]  tail [TAG_COUNT];
  logic [5:0]  pages [TAG_COUNT];
  logic [6:0]  read_offset [TAG_COUNT];
  logic [12:0] replayed [TAG_COUNT];

  // writes
  // every field has exactly one port, so writes from several ports to one tag
  // in one cycle all take effect. remaining, write offset, head and tail mean
  // nothing while the state is idle or the chain empty, and have no reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAG_COUNT; i++) begin
        state[i] <= 2'd0;
        received[i] <= 13'd0;
        pages[i] <= 6'd0;
        read_offset[i] <= 7'd0;
        replayed[i] <= 13'd0;
      end
    end else begin
      if (link_count_write) begin
        state[link_write_tag] <= link_state_in;
      end

      if (link_position_write) begin
        received[link_write_tag] <= link_received_in;
      end

      if (chain_write) begin
        pages[chain_write_tag] <= chain_pages_in;
      end

      if (replay_write) begin
        read_offset[replay_write_tag] <= replay_offset_in;
        replayed[replay_write_tag] <= replay_replayed_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_count_write) begin
      remaining[link_write_tag] <= link_remaining_in;
    end

    if (link_position_write) begin
      write_offset[link_write_tag] <= link_write_offset_in;
    end

    if (chain_write) begin
      head[chain_write_tag] <= chain_head_in;
      tail[chain_write_tag] <= chain_tail_in;
    end
  end

  // registered read ports
  // a read returns the context as it was before a write in the same cycle
  always_ff @(posedge clk) begin
    link_remaining <= remaining[link_read_tag];
    link_write_offset <= write_offset[link_read_tag];
    link_tail <= tail[link_read_tag];

    chain_head <= head[chain_read_tag];
    chain_tail <= tail[chain_read_tag];
    chain_write_offset <= write_offset[chain_read_tag];

    replay_head <= head[replay_read_tag];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_state <= 2'd0;
      link_received <= 13'd0;
      link_nonempty <= 1'b0;
      chain_pages <= 6'd0;
      chain_replay_offset <= 7'd0;
      replay_offset <= 7'd0;
      replay_received <= 13'd0;
      replay_replayed <= 13'd0;
    end else begin
      link_state <= state[link_read_tag];
      link_received <= received[link_read_tag];
      link_nonempty <= pages[link_read_tag] != 6'd0;

      chain_pages <= pages[chain_read_tag];
      chain_replay_offset <= read_offset[chain_read_tag];

      replay_offset <= read_offset[replay_read_tag];
      replay_received <= received[replay_read_tag];
      replay_replayed <= replayed[replay_read_tag];
    end
  end

`ifndef SYNTHESIS
  // chain consistency
  // the checks sample rst_n on the clock for disable iff, and no flop is built from it
  /* verilator lint_off SYNCASYNCNET */
  for (genvar t = 0; t < TAG_COUNT; t++) begin : g_check
    property single_page_chain;
      @(posedge clk) disable iff (!rst_n) pages[t] == 6'd1 |-> head[t] == tail[t];
    endproperty

    property long_chain;
      @(posedge clk) disable iff (!rst_n) pages[t] > 6'd1 |-> head[t] != tail[t];
    endproperty

    property page_in_one_chain;
      @(posedge clk) disable iff (!rst_n)
        chain_write && chain_write_tag != TAG_BITS'(t) && pages[t] != 6'd0
        && chain_pages_in > pages[chain_write_tag]
        |-> chain_tail_in != head[t] && chain_tail_in != tail[t];
    endproperty

    property chain_bound;
      @(posedge clk) disable iff (!rst_n) pages[t] <= 6'd48;
    endproperty

    property empty_chain_drained;
      @(posedge clk) disable iff (!rst_n) pages[t] == 6'd0 |-> received[t] == replayed[t];
    endproperty

    property stored_bound;
      @(posedge clk) disable iff (!rst_n) received[t] - replayed[t] <= 13'(48 * 128);
    endproperty

    property state_encoding;
      @(posedge clk) disable iff (!rst_n) state[t] != 2'd3;
    endproperty

    assert property (single_page_chain);
    assert property (page_in_one_chain);
    assert property (long_chain);
    assert property (chain_bound);
    assert property (empty_chain_drained);
    assert property (stored_bound);
    assert property (state_encoding);
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
