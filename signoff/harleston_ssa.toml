include = "signoff/harleston_ssa.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/harleston_ssa/final.def"

[files]
synth = "build/harleston_ssa/synth/synth.v"
def = "$layout"
gds = "build/harleston_ssa/final.gds"

# modes

[[mode]]
name = "gen2"
sdc = ["constraints/gen2.sdc"]

[[mode]]
name = "gen1"
sdc = ["constraints/gen1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
extra_rules = false

# ports beyond the locked budgets

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["gen2", "gen1"]

[[timing.port]]
name = "scan_*"
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["gen2", "gen1"]

[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pclk_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*_reset_n"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"
load_ff = 10

# the tester's budgets in shift, for every port
[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["shift"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# netlist structure

[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans", "ahb_wdata"]
reason = "each AHB beat is decoded alone and protection is not checked, HTRANS is read only for its active bit, and write data bits beyond the widest register field are unread"

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_d2h_bridge.u_fifo.read_gray_q", "g_port[*].u_d2h_bridge.u_fifo.write_gray_q", "g_port[*].u_h2d_bridge.u_data_fifo.read_gray_q", "g_port[*].u_h2d_bridge.u_data_fifo.write_gray_q", "g_port[*].u_h2d_bridge.u_status_fifo.read_gray_q", "g_port[*].u_h2d_bridge.u_status_fifo.write_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_d2h_bridge.lclk_down_q", "g_port[*].u_d2h_bridge.lclk_idle_q", "g_port[*].u_d2h_bridge.emu_down_q", "g_port[*].u_d2h_bridge.emu_idle_q", "g_port[*].u_h2d_bridge.lclk_down_q", "g_port[*].u_h2d_bridge.lclk_idle_q", "g_port[*].u_h2d_bridge.emu_down_q", "g_port[*].u_h2d_bridge.emu_idle_q"]
reason = "reset handshake of the FIFO halves, each flag a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_q", "u_settings.reg_acknowledge"]
reason = "request and acknowledge of the settings handshake, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_g1_q", "u_clock_mux.enable_g2_q", "u_settings.rate_select_q"]
reason = "rate select and leg enables of the glitch-free clock mux, static between rate switches"

[[crossing]]
scheme = "reset"
from = ["lclk_reset_n", "emu_reset_n"]
modes = ["gen2", "gen1"]
reason = "domain resets, asserted asynchronously and released through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_emu.stage2_q", "u_reset_sync_lclk.stage2_q"]
modes = ["gen2", "gen1"]
reason = "a domain's synchronized reset, taken into the other domains through their own synchronizers so that each side learns of the other's reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.reg_address", "u_ahb_slave.reg_write", "u_ahb_slave.reg_wdata"]
reason = "holding registers of the settings handshake, stable while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_settings.reg_rdata"]
reason = "read snapshot, stable while the acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_d2h_bridge.u_fifo.memory", "g_port[*].u_h2d_bridge.u_data_fifo.memory", "g_port[*].u_h2d_bridge.u_status_fifo.memory"]
reason = "FIFO words, read only behind the synchronized write pointer"

# registers clocked apart for pin timing

[[timing.offset]]
name = ["g_port*.u_phy_port.*"]
reason = "the PHY port registers hang on the lclk port branch, whose own root gives about 1.1 ns of insertion against the core tree's 3.0 ns, so that the PHY's absolute budgets at the pins are met (specification, clocking: port branch; design review R11); they are timed against the PHY clock at the pin"
