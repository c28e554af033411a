module ssa_phy_port (
  input  logic        clk_port,
  input  logic        rst_n,
  input  logic [15:0] rx_data_pin,
  input  logic [1:0]  rx_k_pin,
  input  logic [3:0]  rx_status_pin,
  output logic [15:0] tx_data_pin,
  output logic [1:0]  tx_k_pin,
  output logic [2:0]  tx_control_pin,
  output logic [15:0] rx_data,
  output logic [1:0]  rx_k,
  output logic [3:0]  rx_status,
  input  logic [15:0] tx_data,
  input  logic [1:0]  tx_k,
  input  logic [2:0]  tx_control
);

  always_ff @(posedge clk_port) begin
    rx_data   <= rx_data_pin;
    rx_k      <= rx_k_pin;
    rx_status <= rx_status_pin;
  end

  // lclk stops in reset, so the transmit registers take electrical idle from the
  // domain reset, which falls with lclk_reset_n
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      tx_data_pin    <= '0;
      tx_k_pin       <= '0;
      tx_control_pin <= 3'b001;
    end else begin
      tx_data_pin    <= tx_data;
      tx_k_pin       <= tx_k;
      tx_control_pin <= tx_control;
    end
  end

endmodule
