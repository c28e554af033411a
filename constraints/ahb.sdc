# ahb ports
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready}]
set ahb_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ahb_inputs
set_load 0.010 $ahb_outputs

set ahb_outside [at_mean_arrival hclk]
set_input_delay {*}$ahb_outside -max 4.5 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 4.5 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# ahb reset
# hresetn is released synchronously to hclk and used without a synchronizer,
# so it is timed like an AHB input and its recovery and removal are checked.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports hresetn]
set_input_delay {*}$ahb_outside -max 4.5 [get_ports hresetn]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports hresetn]
