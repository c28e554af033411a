set block [ord::get_db_block]
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

# core root and its sinks
# The core root is the clock mux's OR above the SRAM clock pins. Placement
# leaves its net unbuffered, so every core sink is still a load of it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    set core_root [$block findInst [file dirname [clock_group $inst A_CLK]]]
    break
  }
}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} { set core_net [$iterm getNet] }
}

set registers {}
set sram_pins {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set sink [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {[[$iterm getMTerm] getName] eq "A_CLK"} {
    lappend sram_pins $sink
  } else {
    lappend registers $sink
  }
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# A trunk buffer must not land on an SRAM or in its halo, where legalization
# would throw it far. Such a point moves to the nearer long edge of the halo.
set ::halo 10.0
set ::sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::sram_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
proc clear_of_srams {x y} {
  foreach box $::sram_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $::halo && $x < $x1 + $::halo && $y > $y0 - $::halo && $y < $y1 + $::halo} {
      set y [expr {$y - $y0 < $y1 - $y ? $y0 - $::halo : $y1 + $::halo}]
    }
  }
  list $x $y
}

# One buffer that the sinks given take as their driver, at their centroid
# unless a place is given. Its output net is returned.
proc trunk_buffer {sinks name {location {}}} {
  if {$location eq ""} {
    set location [clear_of_srams {*}[centroid $sinks]]
  }
  set pins [get_pins [lmap sink $sinks {lindex $sink 0}]]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location -buffer_name $name -net_name $name
  [[ord::get_db_block] findITerm [lindex $sinks 0 0]] getNet
}

# Halves by count, cut across the wider side, so that every tap carries the
# same number of registers.
proc halves {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# core trunk
# The OR at the mux is too weak for the wire up to the registers' centroid, so
# a buffer beside it drives that wire. The centroid buffer feeds one tap at the
# centroid of each half, and the tree builder clusters the two halves. On the
# same placement a deeper trunk (4 to 32 taps) put the latest register 0.13 to
# 0.25 ns later at the slow corner, and the builder alone from the centroid
# 0.19 ns later.
set sinks [concat $registers $sram_pins]
set root_box [$core_root getBBox]
set root_place [list [ord::dbu_to_microns [$root_box xMax]] [ord::dbu_to_microns [$root_box yMax]]]
set drive_net [trunk_buffer $sinks core_drive $root_place]
set centroid_net [trunk_buffer $sinks core_trunk [clear_of_srams {*}[centroid $registers]]]
set core_taps {}
foreach half [halves $registers] side {0 1} {
  lappend core_taps [trunk_buffer $half core_tap$side]
}

# SRAM branch
# The SRAM clock pins take their own branch from the centroid, so that they
# can be clocked early.
set sram_net [trunk_buffer $sram_pins core_sram]
set ::core_root_net_name [$core_net getName]
set ::core_tap_names [lmap net $core_taps {$net getName}]
set ::sram_branch_name [$sram_net getName]
puts "core trunk: drive [$drive_net getName], centroid [$centroid_net getName], taps $::core_tap_names of [llength $registers] registers, SRAM branch $::sram_branch_name"
