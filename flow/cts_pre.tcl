source [file join [file dirname [info script]] clock_root.tcl]
set block [ord::get_db_block]

# tree roots by query
# Each root (the lclk port and core ORs, the emu_clk and hclk test muxes and
# the synchronizer clock muxes) gets a tree of its own. Built from the PHY
# clock port, the port registers would be balanced with the core, far beyond
# their insertion limit.
set roots {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    set pin CLK
  } elseif {[$master getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set pin A_CLK
  } else {
    continue
  }
  set root [$block findInst [file dirname [clock_group $inst $pin]]]
  if {$root ne "NULL"} {
    dict set roots [$root getName] 1
  }
}

set root_nets {}
foreach name [dict keys $roots] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend root_nets [[$iterm getNet] getName]
    }
  }
}

# The core root's net gives way to the trunk's taps and SRAM branch.
source [file join [file dirname [info script]] clock_trunk.tcl]
set root_nets [lsearch -all -inline -exact -not $root_nets [$core_net getName]]
lappend root_nets {*}$::core_tap_names $::sram_branch_name
puts "clock tree roots: $root_nets"

# reset trees
# Placement repair buffers each domain's reset as one long chain that passes
# its loads in turn, and in run L the release reached the farthest lclk
# registers through 60 buffers, 0.79 ns after the recovery limit. The chain is
# taken out and the tree builder gives the reset a balanced tree instead.
set reset_roots [dict create]
set kept_roots {}
foreach inst [$block getInsts] {
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} continue
  set net [$reset_pin getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  dict incr reset_roots [$net getName]
}
dict for {name sinks} $reset_roots {
  if {$sinks < 200} continue
  set buffers {}
  set pending [list [$block findNet $name]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  puts "reset tree on $name: $sinks reset pins, [llength $buffers] buffers removed"
  lappend root_nets $name
  lappend kept_roots $name
}

# scan_clk feed
# In gen2, whose constraints the flow repairs by, scan_clk is parked, so repair
# buffered its feed as data: in run P two weak buffers of 340 fF each put the
# emu_clk root's scan feed 1.5 ns behind the core root's, and shift hold failed
# by up to 1.6 ns. The feed from the port to the roots' scan legs and test muxes
# gets a tree of its own, and the nets of the reset and feed trees are kept
# from later repair once the scan feeds are balanced (flow/scan_balance.tcl).
set scan_net [[$block findBTerm scan_clk] getNet]
set buffers {}
set pending [list $scan_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# The core root's scan leg stays alone on the port's net. Every core register
# shifts through it, and behind the feed tree, which is as deep as the way to
# the north and west roots, scan_clk reached the core registers 0.52 ns after
# lclk in run Q. The other legs are delayed to the core's latency in shift.
set feed_pins {}
foreach iterm [$scan_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set leg [$iterm getInst]
  set core_leg 0
  foreach out [$leg getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      foreach load [[$out getNet] getITerms] {
        if {[$load getInst] eq $core_root} { set core_leg 1 }
      }
    }
  }
  if {!$core_leg} {
    lappend feed_pins "[$leg getName]/[[$iterm getMTerm] getName]"
  }
}
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $feed_pins] -buffer_name scan_feed -net_name scan_feed
set feed_net [[$block findITerm [lindex $feed_pins 0]] getNet]
puts "scan_clk feed tree: [llength $buffers] buffers removed, [llength $feed_pins] legs behind the feed"
lappend root_nets [$feed_net getName]
lappend kept_roots [$scan_net getName]
set handle [open [file join $::env(RESULTS_DIR) kept_trees.txt] w]
puts $handle [join $kept_roots \n]
close $handle

# tree builder
# Left unbounded, the builder spent 0.88 ns of skew on the core tree in run K,
# and a bound of 0.5 ns still let it spread the SRAM branch over 0.33 ns. A
# bound of 0 keeps every tree balanced, and repair then leaves it alone.
# The builder prices its lower levels by the signal wire estimate, which the
# flow fits to data nets, so it gets the platform's clock wire values (those
# of the clock tree check) until flow/cts_post.tcl has balanced the tree.
# Clock wires are estimated on Metal4 and Metal5, the layers of the trunk.
set_wire_rc -signal -resistance 2.48603E-03 -capacitance 1.44812E-04
set_wire_rc -clock -layers {Metal4 Metal5}
set ::env(CTS_ARGS) [list -clk_nets $root_nets -sink_clustering_size 8 -no_tree_balance -max_skew 0]
