# test inputs
# test_mode is low in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]
# scan_clk is parked, since only mode shift uses it
set_case_analysis 0 [get_ports scan_clk]
# scan inputs are parked, since only mode shift reads them
set_case_analysis 0 [get_ports scan_in*]

# scan outputs
set_load 0.010 [get_ports scan_out*]
# The tester reads scan_out only in shift, and the chains end on registers of
# every domain, so here the outputs are asynchronous: a bound from the last
# register of each chain to its pin, with no clock and no hold check.
set_max_delay 6.666 -ignore_clock_latency -to [get_ports scan_out*]
# no hold check on an asynchronous output
set_false_path -hold -to [get_ports scan_out*]
