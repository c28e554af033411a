# emulator ports
set emulator_inputs [get_ports {fis_h2d_data_* fis_h2d_valid_* fis_h2d_last_* fis_d2h_ready_*}]
set emulator_outputs [get_ports {fis_h2d_ready_* fis_h2d_status_* fis_d2h_data_* fis_d2h_valid_* fis_d2h_last_* fis_d2h_error_*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $emulator_inputs
set_load 0.020 $emulator_outputs

set emulator_outside [at_mean_arrival emu_clk]
set_input_delay {*}$emulator_outside -max 10.0 $emulator_inputs
set_input_delay {*}$emulator_outside -min 0.0 $emulator_inputs
set_output_delay {*}$emulator_outside -max 10.0 $emulator_outputs
set_output_delay {*}$emulator_outside -min 0.0 $emulator_outputs
