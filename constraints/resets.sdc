# asynchronous resets
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {lclk_reset_n emu_reset_n}]
set_input_delay -clock $lclk_source 0.0 [get_ports lclk_reset_n]
set_input_delay -clock emu_clk 0.0 [get_ports emu_reset_n]

# Both resets are asserted at any time and released through synchronizers, so
# each is bounded to one Gen2 period and has no hold check.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports {lclk_reset_n emu_reset_n}]
# no hold check into the reset synchronizers
set_false_path -hold -from [get_ports {lclk_reset_n emu_reset_n}]
