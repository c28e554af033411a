set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc constraints/gen2.sdc
source flow/wire_rc.tcl
source flow/routing.tcl
source flow/global_route_layers.tcl
source flow/clock_root.tcl

# slow extraction
# The port insertion limit is judged at the slow corner, on the kit's rules
# with its resistance per cut on the vias. On run BE's layout this reads the
# port root's latest register at 1.373 ns, as the clock tree check does.
set rules $platform/rcx_patterns.rules
set spef [file rootname $::env(ECO_DB_OUT)].spef
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

extract_for_timing $rules $spef
set block [ord::get_db_block]
set start_time [clock seconds]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc sink_arrivals {sinks} {
  set late {}
  set early {}
  foreach iterm $sinks {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]
}

# port root, above the register at a PHY output
set net [[$block findBTerm phy_tx_data_0\[0\]] getNet]
set register [driver_of $net]
while {[[$register getMaster] findMTerm SCD] eq "NULL"} {
  set register [driver_of [[$register findITerm A] getNet]]
}
set port_root [$block findInst [file dirname [clock_group $register]]]
set root_net [output_net $port_root]

# port tree
set tree_cells {}
set sinks {}
set pending [list $root_net 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend tree_cells $inst
      lappend pending [output_net $inst] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    } elseif {$inverted} {
      error "[$inst getName] sits below an odd number of inverters"
    } else {
      lappend sinks $iterm
    }
  }
}

set masters [dict create]
foreach inst $tree_cells {
  dict incr masters [[$inst getMaster] getName]
}
lassign [sink_arrivals $sinks] latest earliest
puts [format "port: before %d registers under %s through %s, latest %.3f ns, earliest %.3f ns" \
  [llength $sinks] [$port_root getName] $masters $latest $earliest]

# register groups, west to east
# The library's fanout limit of 8 holds for clock pins too, so a leaf drives
# at most 8 registers and a mid inverter at most 8 leaves.
set fanout_limit 8
set group_size $fanout_limit
set group_gap 100000
set placed {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  lappend placed [list $iterm $x $y]
}
set groups {}
set group {}
set last_x ""
foreach item [lsort -integer -index 1 $placed] {
  set x [lindex $item 1]
  if {[llength $group] == $group_size || ($last_x ne "" && $x - $last_x > $group_gap)} {
    lappend groups $group
    set group {}
  }
  lappend group $item
  set last_x $x
}
lappend groups $group

remove_fillers
global_route -start_incremental

# old tree out
foreach iterm $sinks {
  $iterm disconnect
}
set tree_nets [lmap inst $tree_cells {output_net $inst}]
foreach inst $tree_cells {
  odb::dbInst_destroy $inst
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}

# new tree
# The root is an sg13g2_or3_1, whose delay grows by about 4 ps for every fF
# it drives, so the tree starts with an sg13g2_inv_4 and an sg13g2_inv_16 at
# the root. Mid inverters then drive the leaves from west to east, four
# inverting stages in all. With a buffer at the root and buffer leaves the
# port registers came no earlier than 1.09 ns.
set new_insts {}

proc add_clock_cell {block master name x y parent} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $parent
  set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
  [$inst findITerm $output] connect $net
  lappend ::new_insts $inst
  return $net
}

lassign [$port_root getLocation] root_x root_y
set drive_net [add_clock_cell $block sg13g2_inv_4 clkbuf_port_drive_0 $root_x $root_y $root_net]
set drive_net [add_clock_cell $block sg13g2_inv_16 clkbuf_port_drive_1 $root_x $root_y $drive_net]

# Leaves sit at the centre of their registers but no farther than leaf_reach
# from the root. In run BE one register (port 3's tx_control_pin[0]) lies 1 mm
# east of the root, and the tree builder's top buffer followed it 335 um east,
# with a 1,093 um net below it. Here it gets an sg13g2_inv_16 of its own at the
# reach, which carries its long wire.
set leaf_reach 250000
set leaves {}
foreach group $groups {
  set sum_x 0
  set sum_y 0
  foreach item $group {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set cell sg13g2_inv_8
  if {$distance > $leaf_reach} {
    set x [expr {$root_x + ($x - $root_x) * $leaf_reach / $distance}]
    set y [expr {$root_y + ($y - $root_y) * $leaf_reach / $distance}]
    set cell sg13g2_inv_16
  }
  lappend leaves [list $x $y $cell $group]
}
set leaves [lsort -real -index 0 $leaves]

set mid_count [expr {([llength $leaves] + $fanout_limit - 1) / $fanout_limit}]
set sides {}
for {set mid 0} {$mid < $mid_count} {incr mid} {
  set first [expr {$mid * [llength $leaves] / $mid_count}]
  set last [expr {($mid + 1) * [llength $leaves] / $mid_count - 1}]
  lappend sides [lrange $leaves $first $last]
}
set index 0
set name 0
foreach side $sides {
  set sum_x 0.0
  set sum_y 0.0
  foreach leaf $side {
    set sum_x [expr {$sum_x + [lindex $leaf 0]}]
    set sum_y [expr {$sum_y + [lindex $leaf 1]}]
  }
  set mid_net [add_clock_cell $block sg13g2_inv_16 clkbuf_port_mid_$name \
    [expr {$sum_x / [llength $side]}] [expr {$sum_y / [llength $side]}] $drive_net]
  foreach leaf $side {
    lassign $leaf x y cell group
    set net [add_clock_cell $block $cell clkbuf_port_leaf_$index $x $y $mid_net]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    incr index
  }
  incr name
}
set touched [list $root_net]

# phy clock input buffers
# Each PHY clock port has an sg13g2_buf_4 that drives both roots' gates and
# the synchronizer clock mux (23 fF). An sg13g2_buf_8 brings both roots
# 0.036 ns earlier at the slow corner, so port and core keep their difference.
foreach port {pclk_g2 pclk_g1} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      lappend new_insts $inst
      lappend touched $net [output_net $inst]
    }
  }
}

# scan_clk feeds
# The feeds' delay cells were set at the clock-tree stage on the placement
# estimate, which read the core tree 0.22 ns later than its routed wires do.
# On run BE's routed layout the emu_clk root's registers shift 0.29 ns after
# the core's on average and the host root's 0.21 ns after, so scan_clk skew
# was 0.627 ns. The emu_clk feed loses its two buffers and the host feed's
# delay cell becomes a buffer. The new port tree takes about 0.3 ns out of the
# port registers' shift clock, which would make them the earliest, so their
# feed gets a delay cell. Each root then lands within 0.15 ns of the core's
# mean, as at the clock-tree stage.
proc scan_feed_pin {root} {
  if {[string match sg13g2_mux2_* [[$root getMaster] getName]]} {
    return [$root findITerm A1]
  }
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set leg [driver_of [$iterm getNet]]
    if {$leg ne "" && [string match *lgcp* [[$leg getMaster] getName]]} {
      return [$leg findITerm CLK]
    }
  }
  error "no scan feed at [$root getName]"
}

proc feed_cells {pin} {
  set cells {}
  while 1 {
    set net [$pin getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2 || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
    lappend cells $driver
    set pin [$driver findITerm A]
  }
  return $cells
}

# the test mux behind a clock port's input buffers
proc clock_port_mux {block port} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_mux2_* $master]} { return $inst }
      if {[string match sg13g2_buf_* $master]} { lappend pending [output_net $inst] }
    }
  }
  error "no test mux behind $port"
}

# The feed nets are kept from repair, so they are released here and kept again
# after routing.
set kept_nets {}
proc release {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::kept_nets $net
  }
}

set emu_root [clock_port_mux $block emu_clk]
foreach cell [feed_cells [scan_feed_pin $emu_root]] {
  if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
  set input [[$cell findITerm A] getNet]
  set output [output_net $cell]
  release $input
  release $output
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "port: [$cell getName] [[$cell getMaster] getName] taken out of the feed of [$emu_root getName]"
  set kept_nets [lsearch -all -inline -not -exact $kept_nets $output]
  set touched [lsearch -all -inline -not -exact $touched $output]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  lappend touched $input
}

set host_root [clock_port_mux $block hclk]
foreach cell [feed_cells [scan_feed_pin $host_root]] {
  if {[string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
    puts "port: [$cell getName] [[$cell getMaster] getName] in the feed of [$host_root getName] becomes sg13g2_buf_2"
    $cell swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
    lappend new_insts $cell
    lappend touched [[$cell findITerm A] getNet] [output_net $cell]
  }
}

set pin [scan_feed_pin $port_root]
set input [$pin getNet]
release $input
lassign [[$pin getInst] getLocation] x y
$pin disconnect
set net [add_clock_cell $block sg13g2_dlygate4sd1_1 clkbuf_port_scan_feed $x $y $input]
$pin connect $net
lappend touched $input
lappend kept_nets $net
global_connect

# legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "port: %s %s at %.1f %.1f drives %d" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[llength [[output_net $inst] getITerms]] - 1}]]
}

# route the changed nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

set violations 0
set report [open $::env(ECO_DRC_REPORT)]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $report
puts "port: router violations $violations"

foreach net $kept_nets {
  $net setDoNotTouch 1
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
check_antennas

# the same registers after the change
extract_for_timing $rules $spef
foreach inst $new_insts {
  if {![string match clkbuf_port_leaf_* [$inst getName]]} continue
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  lassign [sink_arrivals $loads] latest earliest
  puts [format "port: after %s %d registers, latest %.3f ns, earliest %.3f ns" [$inst getName] [llength $loads] $latest $earliest]
}
lassign [sink_arrivals $sinks] latest earliest
puts [format "port: after %d registers, latest %.3f ns, earliest %.3f ns" [llength $sinks] $latest $earliest]
puts "port: [expr {[clock seconds] - $start_time}] s after the first extraction"

write_db $::env(ECO_DB_OUT)
