# phy ports
set phy_inputs [get_ports {phy_rx_data_* phy_rx_k_* phy_rx_status_*}]
set phy_outputs [get_ports {phy_tx_data_* phy_tx_k_* phy_tx_control_*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $phy_inputs
set_load 0.010 $phy_outputs

# The PHY's budgets are absolute and count from its clock at the pin, so they
# name the live PHY clock without at_mean_arrival.
set_input_delay -clock $lclk_source -max 4.3 $phy_inputs
set_input_delay -clock $lclk_source -min 1.2 $phy_inputs
set_output_delay -clock $lclk_source -max 4.3 $phy_outputs
set_output_delay -clock $lclk_source -min -0.4 $phy_outputs
