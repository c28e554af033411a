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

set ::env(CTS_ARGS) [list -clk_nets $root_nets -sink_clustering_size 8 -no_tree_balance]
