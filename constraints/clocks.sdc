# phy clocks
create_clock -name pclk_g2 -period 6.666 [get_ports pclk_g2]
create_clock -name pclk_g1 -period 13.332 [get_ports pclk_g1]
set_clock_uncertainty -setup 0.200 [get_clocks pclk_g2]
set_clock_uncertainty -setup 0.400 [get_clocks pclk_g1]

# emulator clock
create_clock -name emu_clk -period 20.0 [get_ports emu_clk]
set_clock_uncertainty -setup 0.600 [get_clocks emu_clk]

# ahb clock
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.300 [get_clocks hclk]

set_clock_uncertainty -hold 0.050 [all_clocks]

# clock drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {pclk_g2 pclk_g1 emu_clk hclk scan_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
