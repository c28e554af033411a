source /opt/signoff/sdc.tcl

set lclk_source pclk_g1
set lclk_stopped pclk_g2

source constraints/clocks.sdc
source constraints/clock_mux.sdc
source constraints/test.sdc
source constraints/phy.sdc
source constraints/emulator.sdc
source constraints/ahb.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/derates.sdc
