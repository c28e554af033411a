set block [ord::get_db_block]

# clock pins below a net, through buffers, inverters and delay cells
proc clock_pins_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# core latency by tap
set tap_pins {}
foreach name $::core_tap_names {
  set sample {}
  set count 0
  foreach pin [clock_pins_below [$block findNet $name]] {
    if {[incr count] % 10 == 0} { lappend sample $pin }
  }
  dict set tap_pins $name $sample
}

# tap balance
# The tree builder balances each half on its own, and the two halves can end
# 0.17 ns apart. The earlier tap gets buffers ahead of it until it lies
# within 0.08 ns of the later one.
dict for {name pins} $tap_pins {
  dict set tap_means $name [mean_arrival $pins]
}
set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
dict for {name pins} $tap_pins {
  set driver ""
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set added 0
  set mean [dict get $tap_means $name]
  while {$latest - $mean > 0.08 && $added < 3} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "[$driver getName]/A"] -buffer_name tap_delay -net_name tap_delay
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
    incr added
  }
  puts [format "core tap %s: mean %.3f ns after %d buffers, latest tap %.3f ns" $name $mean $added $latest]
}

set registers [concat {*}[dict values $tap_pins]]
set register_mean [mean_arrival $registers]

# SRAM clock
# The SRAM clock pins are clocked 0.4 ns ahead of the core registers' mean,
# for hold into the macros. Their branch leaves the trunk at its centroid,
# which is earlier than that, and delay cells at the branch's root bring it
# to the aim.
foreach iterm [[$block findNet $::sram_branch_name] getITerms] {
  if {[$iterm isOutputSignal]} { set sram_root [$iterm getInst] }
}
set sram_input "[$sram_root getName]/A"
set sram_pins [clock_pins_below [$block findNet $::sram_branch_name]]
set aim [expr {$register_mean - 0.4}]
set sram_mean [mean_arrival $sram_pins]
set added 0
while {$aim - $sram_mean > 0.06 && $added < 12} {
  set gap [expr {$aim - $sram_mean}]
  set cell [expr {$gap > 0.45 ? "sg13g2_dlygate4sd3_1" : $gap > 0.2 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $sram_input] -buffer_name sram_delay -net_name sram_delay
  estimate_parasitics -placement
  set sram_mean [mean_arrival $sram_pins]
  incr added
}
puts [format "core registers mean %.3f ns, SRAM clock pins mean %.3f ns after %d delay cells (aim %.3f)" \
  $register_mean $sram_mean $added $aim]

# The trunk and the SRAM delay cells are kept from timing repair, which would
# size them for the data paths.
set kept 0
set pending [list [$block findNet $::core_root_net_name]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  $net setDoNotTouch 1
  incr kept
  if {[$net getName] in $::core_tap_names || [$net getName] eq $::sram_branch_name} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
puts "core trunk: $kept nets kept from repair"
