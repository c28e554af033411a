set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_root.tcl]
set block [ord::get_db_block]

proc mean_latency {pins} {
  set times {}
  foreach pin $pins {
    set arrival [clock_arrival $pin slow]
    if {$arrival ne ""} { lappend times $arrival }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# scan clock pins by root, every 25th register
set sinks {}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set root [file dirname [clock_group $inst]]
  if {[incr count] % 25 == 0 || ![dict exists $sinks $root]} {
    dict lappend sinks $root [get_pins "[$inst getName]/CLK"]
  }
}

# The pin of each root that scan_clk reaches: A1 of a test mux, or the clock
# pin of the scan leg that drives a root OR.
proc scan_feed {block root} {
  set inst [$block findInst $root]
  if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    return [get_pins "$root/A1"]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set leg [$driver getInst]
        if {![string match *lgcp* [[$leg getMaster] getName]]} continue
        # back through the scan_clk feed tree's buffers to the port
        set clock_net [[$leg findITerm CLK] getNet]
        while {[llength [$clock_net getBTerms]] == 0} {
          set upstream ""
          foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
              set upstream [[[$iterm getInst] findITerm A] getNet]
            }
          }
          if {$upstream eq "" || $upstream eq "NULL"} break
          set clock_net $upstream
        }
        foreach source [$clock_net getBTerms] {
          if {[$source getName] eq "scan_clk"} {
            return [get_pins "[$leg getName]/CLK"]
          }
        }
      }
    }
  }
  return ""
}

# scan feed delays
# In shift every register runs on scan_clk, and the latency of the lclk core
# tree is the aim. Each other root's feed gets delay cells until it lands
# within 0.15 ns of that aim, with a small buffer for the last step. These
# cells act only in shift.
set core_root [lindex [lsort -real -decreasing -index 1 [lmap {root pins} $sinks {list $root [llength $pins]}]] 0 0]
set aim [mean_latency [dict get $sinks $core_root]]
puts "scan balance: aim [format %.3f $aim] ns at $core_root"
dict for {root pins} $sinks {
  if {$root eq $core_root} continue
  set feed [scan_feed $block $root]
  if {$feed eq ""} {
    puts "scan balance: no scan feed found for $root"
    continue
  }
  set latency [mean_latency $pins]
  set added 0
  while {$aim - $latency > 0.15 && $added < 10} {
    set gap [expr {$aim - $latency}]
    set cell [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : $gap > 0.3 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -load_pins [list $feed] -buffer_name scan_balance -net_name scan_balance
    estimate_parasitics -placement
    set latency [mean_latency $pins]
    incr added
  }
  puts "scan balance: $root [format %.3f $latency] ns after $added delay cells"
}
detailed_placement

# shift hold
# The shift constraints time the data inputs too but show no functional setup,
# so the repair would delay a whole register output and every functional load
# on it. A register input that misses hold and shares its net with other loads
# gets a delay cell of its own first, and the repair then finds it alone.
estimate_parasitics -placement
set shared_inputs {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 5000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[get_property $pin lib_pin_name] ni {D SCD}} continue
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] > 1} {
    lappend shared_inputs $pin
  }
}
foreach pin $shared_inputs {
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] -buffer_name shift_hold -net_name shift_hold
}
puts "shift hold: [llength $shared_inputs] register inputs split from shared nets"
# Output hold is left to the routed shift pass, on extracted wires. Here the
# placement estimate read the core tree 0.36 ns late at the fast corner, and
# the tester's reference pin with it, so in run AF this repair put 1.03 ns of
# delay cells (slow corner) on PHY outputs that needed none, and gen2 setup at
# those outputs missed by 0.44 ns.
set_false_path -hold -to [all_outputs]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
# The reset trees and the scan_clk feed tree (flow/cts_pre.tcl) are kept from
# later repair, which times neither in gen2 and would buffer them as data.
set kept 0
set handle [open [file join [file dirname $::env(DB)] kept_trees.txt]]
set pending {}
foreach name [split [string trim [read $handle]] \n] {
  lappend pending [$block findNet $name]
}
close $handle
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  incr kept
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
}
puts "kept trees: $kept nets of the reset and scan_clk feed trees set dont_touch"
write_db $::env(DB)
