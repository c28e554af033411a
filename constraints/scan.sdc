# scan clock
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.600 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift
# test_mode is high, so every root passes scan_clk
set_case_analysis 1 [get_ports test_mode]
# scan_en is high, so every register takes its scan input
set_case_analysis 1 [get_ports scan_en]

# The functional clocks reach no register while every root passes scan_clk,
# so they are parked for the timer.
set_case_analysis 0 [get_ports {pclk_g2 pclk_g1 emu_clk hclk}]

# tester ports
set tester_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {pclk_g2 pclk_g1 emu_clk hclk scan_clk test_mode scan_en}} {
    lappend tester_inputs $port
  }
}
set tester_outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $tester_inputs
set_load 0.010 $tester_outputs

set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 6.0 $tester_inputs
set_input_delay {*}$tester -min 0.0 $tester_inputs
set_output_delay {*}$tester -max 8.0 $tester_outputs
set_output_delay {*}$tester -min 0.0 $tester_outputs
