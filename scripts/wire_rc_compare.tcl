set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "gen2"}]
set rc_file [expr {[info exists ::env(RC_FILE)] ? $::env(RC_FILE) : "$platform/setRC.tcl"}]
set net_count [expr {[info exists ::env(NETS)] ? $::env(NETS) : 300}]
set out $::env(OUT)

set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(DB)
if {![string match *3_place* $::env(DB)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
source $rc_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set routing_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# candidate nets
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set ranked {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  lappend ranked [list [$net getName] [pin_box $net]]
}
set ranked [lsort -real -decreasing -index 1 $ranked]
set selected {}
foreach entry [lrange $ranked 0 [expr {$net_count - 1}]] {
  lappend selected [lindex $entry 0]
}

# nets of the worst setup paths
proc path_nets {count} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend names [get_full_name $net]
      }
    }
  }
  return [lsort -unique $names]
}

proc add_length {name layer length} {
  upvar $name lengths
  if {[dict exists $lengths $layer]} {
    set length [expr {[dict get $lengths $layer] + $length}]
  }
  dict set lengths $layer $length
}

# routed length by layer
proc wire_lengths {net} {
  global dbu
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set step [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / $dbu}]
        add_length lengths [[$decoder getLayer] getName] $step
      }
      set previous [lrange $point 0 1]
    } elseif {$op <= $::odb::dbWireDecoder_VWIRE} {
      set previous {}
    }
  }
  return $lengths
}

# global-route guide length by layer, one gcell taken off each run
proc guide_lengths {net} {
  global dbu
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set run [expr {max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]
    if {$run > 0} {
      add_length lengths [[$guide getLayer] getName] [expr {$run / $dbu}]
    }
  }
  return $lengths
}

proc record {label names} {
  global figures
  set scene [sta::cmd_scene]
  foreach name $names {
    set net [sta::find_net $name]
    dict set figures $name $label c [expr {[$net wire_capacitance $scene max] * 1e15}]
    dict set figures $name $label r [rsz::sum_parasitic_network_resist $net]
  }
}

proc summary {label} {
  global out
  report_check_types -max_slew -max_capacitance -violators > $out.$label.electrical.rpt
  report_check_types -max_slew -max_capacitance > $out.$label.worst.rpt
  puts [format "slack %-10s wns %8.3f tns %10.2f" $label [worst_slack -max] [total_negative_slack -max]]
}

# estimates, then extraction
set figures [dict create]
set labels {}
estimate_parasitics -placement
set selected [lsort -unique [concat $selected [path_nets 20]]]
record placement $selected
summary placement
lappend labels placement

set first_net [$block findNet [lindex $selected 0]]
if {[llength [$first_net getGuides]] > 0} {
  estimate_parasitics -global_routing
  record global_route $selected
  summary global_route
  lappend labels global_route
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set selected [lsort -unique [concat $selected [path_nets 20]]]
  record extracted $selected
  summary extracted
  lappend labels extracted
}

# per-net table
set table [open $out.nets.tsv w]
puts $table [join [concat net hpwl_um guide_um routed_um \
  [lmap label $labels {string cat c_${label}_ff}] [lmap label $labels {string cat r_${label}_ohm}] \
  [lmap layer $routing_layers {string cat $layer _um}]] "\t"]
set rows {}
set layer_totals [dict create]
foreach name $selected {
  set net [$block findNet $name]
  set routed [wire_lengths $net]
  set guided [guide_lengths $net]
  set row [list $name [format %.1f [expr {[pin_box $net] / $dbu}]] \
    [format %.1f [tcl::mathop::+ 0 {*}[dict values $guided]]] \
    [format %.1f [tcl::mathop::+ 0 {*}[dict values $routed]]]]
  foreach quantity {c r} {
    foreach label $labels {
      if {[dict exists $figures $name $label]} {
        lappend row [format %.1f [dict get $figures $name $label $quantity]]
      } else {
        lappend row -
      }
    }
  }
  foreach layer $routing_layers {
    set length [expr {[dict exists $routed $layer] ? [dict get $routed $layer] : 0}]
    lappend row [format %.1f $length]
    add_length layer_totals $layer $length
  }
  puts $table [join $row "\t"]
  lappend rows $row
}
close $table

# largest nets by the last figure
set column [expr {3 + [llength $labels]}]
puts [format "%-44s %8s %8s %8s %s" net hpwl guide routed "C (fF) and R (ohm): $labels"]
foreach row [lrange [lsort -real -decreasing -index $column $rows] 0 24] {
  puts [format "%-44s %8s %8s %8s %s" {*}[lrange $row 0 3] [join [lrange $row 4 [expr {3 + 2 * [llength $labels]}]] " "]]
}
set total [tcl::mathop::+ 0.0 {*}[dict values $layer_totals]]
if {$total > 0} {
  foreach layer $routing_layers {
    puts [format "layer %-10s %10.0f um %5.1f%%" $layer [dict get $layer_totals $layer] [expr {100.0 * [dict get $layer_totals $layer] / $total}]]
  }
}
puts "nets [llength $selected] in $out.nets.tsv"
