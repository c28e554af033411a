set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc constraints/gen2.sdc
source flow/wire_rc.tcl
source flow/routing.tcl
source flow/global_route_layers.tcl

# typical extraction
# The clock-pin slew limit is judged at the typical corner on nominal wires,
# with the kit's resistance per cut on the vias.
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

# register clock pins over the limit
set slew_limit 0.150
set leaf_cell sg13g2_inv_4
set fanout_limit 8
set block [ord::get_db_block]

proc pin_slew {pin} {
  return [get_property $pin slew_max_rise]
}

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set late_pins {}
foreach pin [all_registers -clock_pins] {
  if {[pin_slew $pin] > $slew_limit} {
    lappend late_pins $pin
  }
}
puts "leaf: [llength $late_pins] register clock pins over [expr {$slew_limit * 1000}] ps"
if {[llength $late_pins] == 0} {
  write_db $::env(ECO_DB_OUT)
  exit
}

# group them by leaf net
set groups [dict create]
foreach pin $late_pins {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend groups [[$iterm getNet] getName] $iterm
  puts [format "leaf: before %s slew %.1f ps arrival %.3f ns" [get_full_name $pin] \
    [expr {[pin_slew $pin] * 1000}] [pin_arrival $pin]]
}

# nets one level above the leaves
# A new leaf hangs from the nearest of these with a free load, so that it keeps
# the polarity and about the depth of the leaf it relieves.
proc leaf_parents {block fanout_limit} {
  set parents {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set leaves 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
        if {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} { incr leaves }
      }
    }
    if {$driver ne "" && $leaves > 0 && $leaves == $loads && $loads < $fanout_limit} {
      lappend parents [list $net $driver]
    }
  }
  return $parents
}

set parents [leaf_parents $block $fanout_limit]
set master [[ord::get_db] findMaster $leaf_cell]

# new leaves, placed at the centre of their registers
# The far registers get a leaf of their own rather than joining a near one,
# since in run AX every leaf near them was at the fanout limit.
remove_fillers
global_route -start_incremental

set touched {}
set new_insts {}
set index 0
dict for {leaf_name iterms} $groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $iterms]}]
  set center_y [expr {$sum_y / [llength $iterms]}]

  # only the leaf's own tree, since reset trees are clock nets too and are kept
  regexp {^clknet_leaf_\d+_(.*)$} $leaf_name -> tree
  set best ""
  set best_distance 0
  foreach pair $parents {
    lassign $pair net driver
    if {![string match "*_$tree" [$net getName]] || [$net isDoNotTouch]} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock net above the leaves of $tree has a free load for $leaf_name"
  }
  set parents [lsearch -all -inline -not -exact -index 0 $parents $best]
  puts "leaf: $leaf_name gives [llength $iterms] registers to a new leaf under [$best getName],\
    [expr {$best_distance / 1000.0}] um away"

  set name clkbuf_leaf_split_$index
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $center_x $center_y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_leaf_split_$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $best
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend touched [$block findNet $leaf_name] $best $net
  lappend new_insts $inst
  incr index
}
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
  puts "leaf: [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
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
puts "leaf: router violations $violations"

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
check_antennas

# the same pins after the change
extract_for_timing $rules $spef
foreach pin $late_pins {
  puts [format "leaf: after %s slew %.1f ps arrival %.3f ns" [get_full_name $pin] \
    [expr {[pin_slew $pin] * 1000}] [pin_arrival $pin]]
}
set worst 0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [pin_slew $pin])}]
}
puts [format "leaf: worst register clock slew %.1f ps" [expr {$worst * 1000}]]

write_db $::env(ECO_DB_OUT)
