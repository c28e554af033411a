module ssa_pe_chain #(
  parameter int TAG_COUNT = 32,
  localparam int TAG_BITS = $clog2(TAG_COUNT)
) (
  input  logic                clk,
  input  logic                rst_n,

  // requests
  input  logic                append_req,
  input  logic [TAG_BITS-1:0] append_tag,
  input  logic [5:0]          append_page,
  output logic                append_done,
  input  logic                free_req,
  input  logic [TAG_BITS-1:0] free_tag,
  input  logic                free_whole,
  output logic                free_done,
  output logic                free_taken,

  // writer of the open data fis
  input  logic                writer_active,
  input  logic [TAG_BITS-1:0] writer_tag,

  // tag file buffer port
  output logic [TAG_BITS-1:0] chain_read_tag,
  input  logic [5:0]          chain_head,
  input  logic [5:0]          chain_tail,
  input  logic [5:0]          chain_pages,
  input  logic [6:0]          chain_write_offset,
  input  logic [6:0]          chain_replay_offset,
  output logic                chain_write,
  output logic [TAG_BITS-1:0] chain_write_tag,
  output logic [5:0]          chain_head_in,
  output logic [5:0]          chain_tail_in,
  output logic [5:0]          chain_pages_in,

  // page buffer
  output logic                link_wr_valid,
  output logic [5:0]          link_wr_page,
  output logic [5:0]          link_wr_next,
  output logic [5:0]          link_rd_page,
  input  logic [5:0]          link_rd_next,
  output logic                free_valid,
  output logic [5:0]          free_page
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    LINK,
    SETTLE,
    UPDATE
  } state_t;

  state_t              state;
  logic                op_free;
  logic                op_whole;
  logic [TAG_BITS-1:0] op_tag;
  logic [5:0]          op_page;
  logic [5:0]          head;
  logic [5:0]          tail;
  logic [5:0]          count;
  logic                tail_drained;
  logic                writer_seen;
  logic                writer_here;
  logic                release_page;
  logic                take_append;
  logic                take_free;

  // one operation at a time
  // appends and frees of every tag pass here in turn, from the context read to
  // the context write, and neither can act on a head or tail the other is moving.
  // appends go first because the router is stalled while it waits for one.
  assign take_append = state == IDLE && append_req && !append_done;
  assign take_free = state == IDLE && free_req && !free_done && !take_append;
  assign chain_read_tag = op_tag;

  // tail release
  // a partly written tail page goes only once replay has read it up to the
  // write offset and no data fis of the tag is open. a write offset of 0 in a
  // chain that is not empty means that the tail page is full.
  assign writer_here = writer_active && writer_tag == op_tag;
  assign release_page = op_whole || (count == 6'd1 && tail_drained && !writer_seen && !writer_here);

  // the link entry leaves in LINK and the context moves in UPDATE, a cycle later
  assign link_wr_valid = state == LINK && !op_free && chain_pages != 6'd0;
  assign link_wr_page = chain_tail;
  assign link_wr_next = op_page;

  assign chain_write = state == UPDATE && (!op_free || release_page);
  assign chain_write_tag = op_tag;

  always_comb begin
    if (op_free) begin
      chain_head_in = count == 6'd1 ? head : link_rd_next;
      chain_tail_in = tail;
      chain_pages_in = count - 6'd1;
    end else begin
      chain_head_in = count == 6'd0 ? op_page : head;
      chain_tail_in = op_page;
      chain_pages_in = count + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      op_free <= 1'b0;
      op_whole <= 1'b0;
      op_tag <= '0;
      op_page <= 6'd0;
      head <= 6'd0;
      tail <= 6'd0;
      count <= 6'd0;
      tail_drained <= 1'b0;
      writer_seen <= 1'b0;
      link_rd_page <= 6'd0;
      free_valid <= 1'b0;
      free_page <= 6'd0;
      append_done <= 1'b0;
      free_done <= 1'b0;
      free_taken <= 1'b0;
    end else begin
      free_valid <= 1'b0;
      append_done <= 1'b0;
      free_done <= 1'b0;
      free_taken <= 1'b0;
      writer_seen <= state != IDLE && (writer_seen || writer_here);

      case (state)
        IDLE: begin
          if (take_append || take_free) begin
            op_free <= take_free;
            op_whole <= free_whole;
            op_tag <= take_append ? append_tag : free_tag;
            op_page <= append_page;
            state <= READ;
          end
        end

        READ: begin
          state <= LINK;
        end

        LINK: begin
          head <= chain_head;
          tail <= chain_tail;
          count <= chain_pages;
          tail_drained <= chain_write_offset != 7'd0 && chain_write_offset == chain_replay_offset;
          link_rd_page <= chain_head;
          state <= op_free ? SETTLE : UPDATE;
        end

        // link_rd_page is held through SETTLE and UPDATE, which covers a link
        // table read either straight from its flops or through one register
        SETTLE: begin
          state <= UPDATE;
        end

        UPDATE: begin
          free_valid <= op_free && release_page;
          free_page <= head;
          free_done <= op_free;
          free_taken <= op_free && release_page;
          append_done <= !op_free;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // the checks sample rst_n on the clock for disable iff, and no flop is built from it
  /* verilator lint_off SYNCASYNCNET */
  property free_needs_page;
    @(posedge clk) disable iff (!rst_n) state == UPDATE && op_free && op_whole |-> count != 6'd0;
  endproperty

  property append_new_page;
    @(posedge clk) disable iff (!rst_n)
      state == UPDATE && !op_free && count != 6'd0 |-> op_page != head && op_page != tail;
  endproperty

  assert property (free_needs_page);
  assert property (append_new_page);
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
