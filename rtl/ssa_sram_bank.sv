module ssa_sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [1:0]  wmask,
  output logic [63:0] rdata
);

  logic        memory_enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [1:0]  wmask_q;
  logic [63:0] sram_dout;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      write_enable_q  <= 1'b0;
      read_enable_q   <= 1'b0;
    end else begin
      memory_enable_q <= en;
      write_enable_q  <= en & we;
      read_enable_q   <= en & ~we;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      addr_q <= addr;
    end
    if (en & we) begin
      wdata_q <= wdata;
      wmask_q <= wmask;
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable_q),
    .A_WEN       (write_enable_q),
    .A_REN       (read_enable_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({{32{wmask_q[1]}}, {32{wmask_q[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // captured every cycle with no enable, so that no gate follows A_DOUT,
  // which the macro holds between reads
  always_ff @(posedge clk) begin
    rdata <= sram_dout;
  end

endmodule
