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
puts "scan_clk feed tree: [llength $buffers] buffers removed"
lappend root_nets [$scan_net getName]
lappend kept_roots [$scan_net getName]
set handle [open [file join $::env(RESULTS_DIR) kept_trees.txt] w]
puts $handle [join $kept_roots \n]
close $handle

# Left unbounded, the tree builder spent 0.88 ns of skew on the core tree in run
# K, and scan_clk reaches every flop through these trees, with 0.6 ns of skew
# allowed across all of them. The bound includes the reserve for routing.
set ::env(CTS_ARGS) [list -clk_nets $root_nets -sink_clustering_size 8 -no_tree_balance -max_skew 0.5]
