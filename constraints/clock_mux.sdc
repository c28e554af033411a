# mux legs by query
proc clock_mux_legs {clock_port} {
  set legs {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
    set clock_pin [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
    set sources [lsort -unique [lmap start [get_fanin -to $clock_pin -flat -startpoints_only] {get_full_name $start}]]
    if {$sources eq [list $clock_port]} {
      lappend legs $gate
    }
  }
  return $legs
}

set live_legs [clock_mux_legs $lclk_source]
set stopped_legs [clock_mux_legs $lclk_stopped]

# The mux enables stay live, so the gate checks of the live leg are timed at
# both roots. The other PHY clock still runs its own synchronizers and gate
# latches, but it is stopped at its gate outputs so that lclk carries one
# clock in each mode.
set_sense -type clock -stop_propagation -clocks [get_clocks $lclk_stopped] \
  [get_pins -of_objects $stopped_legs -filter "direction == output"]
