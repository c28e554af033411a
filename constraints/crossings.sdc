# clock domain crossings
# Every path between asynchronous domains passes a synchronizer or a Gray
# pointer, or is held data qualified by one, so each is bounded to one Gen2
# period (10 ns between emu_clk and hclk) and has no hold check.

# lclk and emulator
# lclk to emu_clk passes Gray pointers and synchronized flags
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks $lclk_source] -to [get_clocks emu_clk]
# emu_clk to lclk passes Gray pointers and synchronized flags
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks emu_clk] -to [get_clocks $lclk_source]
# no hold check into a synchronizer from lclk
set_false_path -hold -from [get_clocks $lclk_source] -to [get_clocks emu_clk]
# no hold check into a synchronizer from emu_clk
set_false_path -hold -from [get_clocks emu_clk] -to [get_clocks $lclk_source]

# lclk and ahb
# lclk to hclk passes the settings acknowledge and its held read data, register to register
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks $lclk_source] -to [get_clocks hclk]
# hclk to lclk passes the settings request and its held address and data, register to register
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks $lclk_source]
# no hold check into a synchronizer from lclk
set_false_path -hold -from [get_clocks $lclk_source] -to [get_clocks hclk]
# no hold check into a synchronizer from hclk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks $lclk_source]

# emulator and ahb
# emu_clk to hclk carries the synchronized emulator reset status
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks emu_clk] -to [get_clocks hclk]
# no hold check into the reset status synchronizer
set_false_path -hold -from [get_clocks emu_clk] -to [get_clocks hclk]

# mux handshake
# The two PHY clocks come from one PLL, but the rate select and each leg's
# enable reach the other leg only through its two-flop synchronizer, so these
# paths are bounded like the other crossings instead of being timed edge to edge.
# live PHY clock into the other leg's synchronizers
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks $lclk_source] -to [get_clocks $lclk_stopped]
# other PHY clock into the live leg's synchronizers
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks $lclk_stopped] -to [get_clocks $lclk_source]
# no hold check into the other leg's synchronizers
set_false_path -hold -from [get_clocks $lclk_source] -to [get_clocks $lclk_stopped]
# no hold check into the live leg's synchronizers
set_false_path -hold -from [get_clocks $lclk_stopped] -to [get_clocks $lclk_source]

# leg enables into synchronizers
# Each leg's enable register also feeds synchronizers in the lclk domain (rate
# status) and in the other PHY clock's domain. In one of the two modes such a
# path has the same clock at both ends, so it is bounded by register, not by
# clock pair.
set leg_enables {}
foreach gate [concat $live_legs $stopped_legs] {
  set enable_pins [get_pins -of_objects $gate -filter "direction == input && is_clock == 0"]
  foreach start [get_fanin -to $enable_pins -flat -startpoints_only -only_cells] {
    if {![string match *lgcp* [get_property $start ref_name]] && $start ni $leg_enables} {
      lappend leg_enables $start
    }
  }
}
set enable_syncs {}
foreach end [get_fanout -from [get_pins -of_objects $leg_enables -filter "direction == output"] -flat -endpoints_only] {
  if {[string match *stage1_q*/D [get_full_name $end]]} {
    lappend enable_syncs $end
  }
}
# leg enables reach these first stages only
set_max_delay 6.666 -ignore_clock_latency -from $leg_enables -to $enable_syncs
# no hold check into these first stages (proof: Harleston-SSA specification,
# Timing budgets, Exceptions inside one clock)
set_false_path -hold -from $leg_enables -to $enable_syncs
