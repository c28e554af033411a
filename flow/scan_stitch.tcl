set block [ord::get_db_block]
set chain_count 16

# A first placement gives the locations. With every pin fixed in the
# floorplan the flow skips its own, so it runs here.
if {[llength [lsearch -all -exact [lmap inst [$block getInsts] {$inst isPlaced}] 0]] > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

source [file join [file dirname [info script]] clock_root.tcl]

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Serpentine over bands 50 um high, so that neighbours in a chain are neighbours
# on the die.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int($y / 50.0)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  # lsort is stable, so the last sort, by band, is the first key
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

proc q_net {inst block} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# scan registers by group
set groups {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[string match *stage1_q* [$inst getName]]} {
    lappend first_stages $inst
    continue
  }
  dict lappend groups [clock_group $inst] $inst
}

# A synchronizer's first stage goes straight ahead of its own second stage,
# so that it feeds no other register.
set leading {}
foreach inst $first_stages {
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"} {
      dict set leading [[$load getInst] getName] $inst
    }
  }
}

# The mux's synchronizers sit on clocks of their own inside the clock mux,
# beside the two lclk roots (OR gates), and share one chain.
proc scope_of {group} {
  regsub {\.[^.]+\.[^.]+/[01]$} $group {}
}
proc is_or_root {block group} {
  set root [$block findInst [file dirname $group]]
  expr {$root ne "NULL" && [string match sg13g2_or* [[$root getMaster] getName]]}
}
set mux_scopes {}
dict for {group insts} $groups {
  if {[is_or_root $block $group]} {
    lappend mux_scopes [scope_of $group]
  }
}
set merged {}
dict for {group insts} $groups {
  if {[scope_of $group] in $mux_scopes && ![is_or_root $block $group]} {
    dict lappend merged synchronizers {*}$insts
  } else {
    dict set merged $group $insts
  }
}

# chains shared out by size
# Each group starts with one chain, and each further chain goes to the group
# whose chains are longest, which keeps the longest chain short.
set sizes [lsort -integer -decreasing -index 1 [lmap {group insts} $merged {list $group [llength $insts]}]]
set shares {}
foreach item $sizes {
  dict set shares [lindex $item 0] 1
}
for {set given [llength $sizes]} {$given < $chain_count} {incr given} {
  set longest ""
  foreach item $sizes {
    lassign $item group size
    set load [expr {$size / double([dict get $shares $group])}]
    if {$longest eq "" || $load > $longest_load} {
      set longest $group
      set longest_load $load
    }
  }
  dict incr shares $longest
}

# stitch
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tgroup"
set chain 0
foreach item $sizes {
  set group [lindex $item 0]
  set insts [dict get $merged $group]
  set share [dict get $shares $group]
  set by_x [lsort -real -index 0 [lmap inst $insts {list [lindex [location $inst] 0] $inst}]]
  set per_chain [expr {int(ceil([llength $by_x] / double($share)))}]
  for {set part 0} {$part < $share} {incr part} {
    set slice [lmap item [lrange $by_x [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]] {lindex $item 1}]
    set order {}
    foreach inst [serpentine $slice] {
      if {[dict exists $leading [$inst getName]]} {
        lappend order [dict get $leading [$inst getName]]
      }
      lappend order $inst
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set position 0
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [q_net $inst $block]
      puts $chain_file "$chain\t$position\t[$inst getName]\t$group"
      incr position
    }

    # scan_out was tied low until now
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    $scan_out connect $previous
    puts "scan chain $chain: [llength $order] registers, $group"
    incr chain
  }
}
close $chain_file
