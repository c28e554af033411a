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
