module ssa_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] write_request,
  input  logic [3:0] read_request,
  input  logic [3:0] read_waited,
  output logic [3:0] write_grant,
  output logic [3:0] read_grant
);

  import ssa_pkg::PORT_COUNT;

  localparam int WRITE_RUN_LIMIT = 3;

  logic [1:0] write_run_q;
  logic [1:0] write_last_q;
  logic [1:0] read_last_q;
  logic [3:0] read_urgent;
  logic [3:0] read_candidates;
  logic       read_wins;

  // read promotion
  assign read_urgent = read_request & read_waited;

  assign read_wins = (|read_request)
                   & (~(|write_request) | (write_run_q == 2'(WRITE_RUN_LIMIT)) | (|read_urgent));

  assign read_candidates = (|read_urgent) ? read_urgent : read_request;

  // round robin among writers
  // keep the index unsigned, because a size cast of a signed int stays signed
  // and synthesis then reads indices 2 and 3 as negative, so out of range
  always_comb begin
    write_grant = '0;
    if (!read_wins) begin
      for (int step = PORT_COUNT; step >= 1; step--) begin
        if (write_request[write_last_q + 2'(step)]) begin
          write_grant = '0;
          write_grant[write_last_q + 2'(step)] = 1'b1;
        end
      end
    end
  end

  // round robin among readers
  always_comb begin
    read_grant = '0;
    if (read_wins) begin
      for (int step = PORT_COUNT; step >= 1; step--) begin
        if (read_candidates[read_last_q + 2'(step)]) begin
          read_grant = '0;
          read_grant[read_last_q + 2'(step)] = 1'b1;
        end
      end
    end
  end

  // run length and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_run_q  <= '0;
      write_last_q <= 2'd3;
      read_last_q  <= 2'd3;
    end else begin
      if (|write_grant) begin
        if (write_run_q != 2'(WRITE_RUN_LIMIT)) begin
          write_run_q <= write_run_q + 2'd1;
        end
      end else begin
        write_run_q <= '0;
      end

      for (int port = 0; port < PORT_COUNT; port++) begin
        if (write_grant[port]) begin
          write_last_q <= 2'(port);
        end
        if (read_grant[port]) begin
          read_last_q <= 2'(port);
        end
      end
    end
  end

  // one access per bank
  /* verilator lint_off SYNCASYNCNET */
  single_write: assert property (@(posedge clk) disable iff (!rst_n)
    (write_grant & (write_grant - 4'd1)) == 4'd0);
  single_access: assert property (@(posedge clk) disable iff (!rst_n)
    !((|write_grant) && (|read_grant)) && ((read_grant & (read_grant - 4'd1)) == 4'd0));
  granted_requests: assert property (@(posedge clk) disable iff (!rst_n)
    ((write_grant & ~write_request) == 4'd0) && ((read_grant & ~read_request) == 4'd0));
  /* verilator lint_on SYNCASYNCNET */

endmodule
