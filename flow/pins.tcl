set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_width [ord::dbu_to_microns [$die dx]]
set ::die_height [ord::dbu_to_microns [$die dy]]
set die_width $::die_width
set die_height $::die_height

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins go in list order from the given start, west to east on the north and
# south edges and south to north on the east and west edges.
proc place_pin_row {names side layer start pitch} {
  set offset $start
  foreach name $names {
    switch $side {
      south { set location [list $offset 0] }
      north { set location [list $offset $::die_height] }
      west { set location [list 0 $offset] }
      east { set location [list $::die_width $offset] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.26 0.80} -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
}

proc centred_start {count pitch grid length} {
  set start [expr {($length - ($count - 1) * $pitch) / 2.0}]
  return [expr {round($start / $grid) * $grid}]
}

# phy pins, south centre
# Each lane keeps the PHY's own order. The PHY clocks, the scan clock and the
# lclk reset stand between lanes 1 and 2, beside the clock mux.
proc phy_lane {n} {
  concat [bus_bits phy_rx_data_$n 16] [bus_bits phy_rx_k_$n 2] [bus_bits phy_rx_status_$n 4] \
    [bus_bits phy_tx_data_$n 16] [bus_bits phy_tx_k_$n 2] [bus_bits phy_tx_control_$n 3]
}
set south_clocks {pclk_g2 pclk_g1 scan_clk lclk_reset_n}
set phy_pitch 1.92
set clock_pitch 3.84
set phy_width [expr {172 * $phy_pitch + 5 * $clock_pitch}]
set phy_start [expr {round(($die_width - $phy_width) / 2.0 / 0.48) * 0.48}]
place_pin_row [concat [phy_lane 0] [phy_lane 1]] south Metal2 $phy_start $phy_pitch
set clock_start [expr {$phy_start + 85 * $phy_pitch + 2 * $clock_pitch}]
place_pin_row $south_clocks south Metal2 $clock_start $clock_pitch
set lane2_start [expr {$clock_start + 3 * $clock_pitch + 2 * $clock_pitch}]
place_pin_row [concat [phy_lane 2] [phy_lane 3]] south Metal2 $lane2_start $phy_pitch

# emulator pins, north in port order
proc emulator_port {n} {
  concat [bus_bits fis_h2d_data_$n 32] fis_h2d_valid_$n fis_h2d_last_$n fis_h2d_ready_$n \
    [bus_bits fis_h2d_status_$n 2] fis_h2d_status_valid_$n \
    [bus_bits fis_d2h_data_$n 32] fis_d2h_valid_$n fis_d2h_last_$n fis_d2h_error_$n fis_d2h_ready_$n
}
set north_pins [concat [emulator_port 0] [emulator_port 1] emu_clk emu_reset_n [emulator_port 2] [emulator_port 3]]
# spread over nine tenths of the edge, on whole Metal2 tracks
set north_pitch [expr {floor(0.9 * $die_width / ([llength $north_pins] - 1) / 0.48) * 0.48}]
place_pin_row $north_pins north Metal2 [centred_start [llength $north_pins] $north_pitch 0.48 $die_width] $north_pitch

# ahb pins, west
set west_pins [concat ahb_sel [bus_bits ahb_addr 12] [bus_bits ahb_trans 2] ahb_write [bus_bits ahb_size 3] \
  [bus_bits ahb_burst 3] [bus_bits ahb_prot 4] [bus_bits ahb_wdata 32] ahb_ready hclk hresetn \
  [bus_bits ahb_rdata 32] ahb_readyout ahb_resp]
# The AHB pins stand below the SRAM band, whose lower edge lies at about a
# third of the die height, so that their wires and the register file keep out
# of the band's west strip.
set west_pitch 4.20
set west_span [expr {0.36 * $die_height}]
place_pin_row $west_pins west Metal3 [centred_start [llength $west_pins] $west_pitch 0.42 $west_span] $west_pitch

# scan pins, east
set east_pins [concat test_mode scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
set east_pitch 8.40
place_pin_row $east_pins east Metal3 [centred_start [llength $east_pins] $east_pitch 0.42 $die_height] $east_pitch
