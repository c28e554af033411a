# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(HARLESTON_SDC)
set block [ord::get_db_block]

# far leaves
# A leaf whose sinks lie far from its driver gets the strongest inverter. In
# run AF a leaf on an inv_8 spanned 215 um, the router took it 850 um round the
# crowded north of the band, and its far clock pin saw 168.7 ps at the typical
# corner against 150.
set upsized 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set driver ""
  set span 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} { set clocked 1 }
    lassign [[$iterm getInst] getLocation] x y
    set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set master [[$driver getMaster] getName]
  if {!$clocked || $span <= 150000 || ![regexp {^sg13g2_(inv|buf)_(\d+)$} $master -> kind size] || $size >= 16} continue
  $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
  incr upsized
}
puts "far leaves: $upsized drivers sized up"

estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]

# the flow's wire estimate again
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# kept trees
# The reset and scan_clk feed trees are kept from this repair, which times
# neither in gen2. In run AF it sized the lclk reset tree's buffers down and
# strung 20 slew buffers through it, and the release reached the farthest
# registers 0.23 ns after the recovery limit. flow/scan_balance.tcl keeps
# their nets for good once the scan feeds are balanced.
set handle [open [file join $::env(RESULTS_DIR) kept_trees.txt]]
set pending {}
foreach name [split [string trim [read $handle]] \n] {
  lappend pending [$block findNet $name]
}
close $handle
set kept_nets {}
set kept_cells {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend kept_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend kept_cells $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
}
puts "kept trees: [llength $kept_nets] nets, [llength $kept_cells] cells"

repair_timing_helper
detailed_placement

foreach net $kept_nets { $net setDoNotTouch 0 }
foreach inst $kept_cells { $inst setDoNotTouch 0 }
