module ssa_order_queue (
  input  logic        clk,
  input  logic        rst_n,

  // dword store, router side
  input  logic        dword_write,
  input  logic [31:0] dword_in,
  input  logic        dword_commit,
  input  logic        dword_discard,
  output logic [3:0]  dword_space,

  // entry queue, router side
  input  logic        entry_push,
  input  logic [1:0]  entry_kind_in,
  input  logic [12:0] entry_value_in,
  output logic        entry_full,

  // replay side
  output logic        dword_valid,
  output logic [31:0] dword_out,
  input  logic        dword_pop,
  output logic        entry_valid,
  output logic [1:0]  entry_kind,
  output logic [12:0] entry_value,
  input  logic        entry_pop,
  output logic        entry_flushed,

  // emulator flush
  input  logic        flush_start
);

  localparam int DWORD_DEPTH = 8;
  localparam int ENTRY_DEPTH = 4;

  logic [31:0] dword_store [DWORD_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  commit_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  total_count;
  logic [3:0]  committed_count;

  logic [14:0] entry_store [ENTRY_DEPTH];
  logic [1:0]  entry_write_pointer;
  logic [1:0]  entry_read_pointer;
  logic [2:0]  entry_count;
  logic [ENTRY_DEPTH-1:0] entry_marks;
  logic        writing_marked;

  logic        dword_take;
  logic        dword_release;
  logic [3:0]  total_after;
  logic [2:0]  write_pointer_after;

  // dword store
  // an inline fis is written ahead of its crc result and stays hidden from
  // replay until committed. a discard returns write_pointer to commit_pointer.
  assign dword_take = dword_write && !dword_discard;
  assign dword_release = dword_pop && committed_count != 4'd0;
  assign write_pointer_after = dword_take ? write_pointer + 3'd1 : write_pointer;
  assign total_after = total_count + {3'd0, dword_take} - {3'd0, dword_release};

  always_ff @(posedge clk) begin
    if (dword_take) begin
      dword_store[write_pointer] <= dword_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      commit_pointer <= 3'd0;
      read_pointer <= 3'd0;
      total_count <= 4'd0;
      committed_count <= 4'd0;
    end else begin
      if (dword_release) begin
        read_pointer <= read_pointer + 3'd1;
      end

      if (dword_discard) begin
        write_pointer <= commit_pointer;
        total_count <= committed_count - {3'd0, dword_release};
        committed_count <= committed_count - {3'd0, dword_release};
      end else if (dword_commit) begin
        write_pointer <= write_pointer_after;
        commit_pointer <= write_pointer_after;
        total_count <= total_after;
        committed_count <= total_after;
      end else begin
        write_pointer <= write_pointer_after;
        total_count <= total_after;
        committed_count <= committed_count - {3'd0, dword_release};
      end
    end
  end

  assign dword_space = 4'(DWORD_DEPTH) - total_count;
  assign dword_valid = committed_count != 4'd0;
  assign dword_out = dword_store[read_pointer];

  // entry queue
  always_ff @(posedge clk) begin
    if (entry_push && !entry_full) begin
      entry_store[entry_write_pointer] <= {entry_kind_in, entry_value_in};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write_pointer <= 2'd0;
      entry_read_pointer <= 2'd0;
      entry_count <= 3'd0;
    end else begin
      if (entry_push && !entry_full) begin
        entry_write_pointer <= entry_write_pointer + 2'd1;
      end

      if (entry_pop && entry_valid) begin
        entry_read_pointer <= entry_read_pointer + 2'd1;
      end

      entry_count <= entry_count + {2'd0, entry_push && !entry_full} - {2'd0, entry_pop && entry_valid};
    end
  end

  // flush marks
  // the first cycle of an emulator flush marks every entry present and the
  // inline fis being written. replay discards the marked fises, so the set
  // does not depend on how long the flush lasts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_marks <= '0;
      writing_marked <= 1'b0;
    end else begin
      if (flush_start) begin
        entry_marks <= '1;
      end
      if (entry_push && !entry_full) begin
        entry_marks[entry_write_pointer] <= flush_start || writing_marked;
      end

      if (dword_commit || dword_discard) begin
        writing_marked <= 1'b0;
      end else if (flush_start && (dword_take || total_count != committed_count)) begin
        writing_marked <= 1'b1;
      end
    end
  end

  assign entry_flushed = entry_marks[entry_read_pointer];

  assign entry_full = entry_count == 3'(ENTRY_DEPTH);
  assign entry_valid = entry_count != 3'd0;
  assign {entry_kind, entry_value} = entry_store[entry_read_pointer];

endmodule
