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
set_output_delay 0.0 -clock $lclk_source [get_ports scan_out*]
# The chains end on functional registers, but the tester reads scan_out only
# in shift, so these outputs carry a delay for the checks and no budget.
set_false_path -to [get_ports scan_out*]
