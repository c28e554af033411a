kind = "block"
kit = "ihp-sg13g2"
cells = 230000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks, by mode

[[timing.clock]]
name = "pclk_g2"
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]
modes = ["gen2", "gen1"]

[[timing.clock]]
name = "pclk_g1"
period_ns = 13.332
uncertainty_ns = [0.05, 0.4]
modes = ["gen2", "gen1"]

[[timing.clock]]
name = "emu_clk"
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]
modes = ["gen2", "gen1"]

[[timing.clock]]
name = "hclk"
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]
modes = ["gen2", "gen1"]

[[timing.clock]]
name = "scan_clk"
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]
modes = ["shift"]

# ports, by interface

# PHY budgets are absolute and count from the PHY clock at the block's pin
[[timing.port]]
name = "phy_*"
input_ns = [1.2, 4.3]
output_ns = [-0.4, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10
against = "pin"
modes = ["gen2", "gen1"]

[[timing.port]]
name = "fis_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20
modes = ["gen2", "gen1"]

[[timing.port]]
name = "ahb_*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["gen2", "gen1"]

# goals

# outline fixed at RTL freeze, 2937.60 x 1958.40 um
[[goal]]
figure = "die_area_um2"
max = 5753000

[[goal]]
figure = "bench_rx_line_rate_pct"
min = 100

[[goal]]
figure = "bench_hold_response_lclk"
max = 10
