read_db $::env(DB)

# fill cells carry neither logic nor devices
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(NETLIST)

write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
