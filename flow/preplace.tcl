set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set site_width 0.48
set row_height 3.78

# Cells go down FIRM on whole sites, in the orientation of their row. They
# are released after global placement, so that legalization can make room
# where repair resizes them.
proc place_cell {block inst x y} {
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y_dbu} {
      set orient [$row getOrient]
    }
  }
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
}

proc net_loads {block port} {
  set net [[$block findBTerm $port] getNet]
  lmap iterm [$net getITerms] {$iterm getInst}
}

proc width_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

set die_centre [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2.0}]

# clock mux at the south centre
# The PHY clocks' legs and synchronizer clock muxes are the loads of the two
# clock ports; the root ORs are driven by the legs, and the scan legs drive
# the same ORs.
set legs [lsort -unique [concat [net_loads $block pclk_g2] [net_loads $block pclk_g1]]]
set roots {}
foreach leg $legs {
  foreach iterm [$leg getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[string match sg13g2_or* [[[$load getInst] getMaster] getName]]} {
          lappend roots [$load getInst]
        }
      }
    }
  }
}
set roots [lsort -unique $roots]
set scan_legs {}
foreach root $roots {
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [$driver getInst] ni $legs} {
          lappend scan_legs [$driver getInst]
        }
      }
    }
  }
}
set mux_cells [concat $roots $legs [lsort -unique $scan_legs]]
set x [expr {$core_x + round(($die_centre - $core_x - 60.0) / $site_width) * $site_width}]
set y [expr {$core_y + 12 * $row_height}]
foreach inst $mux_cells {
  place_cell $block $inst $x $y
  set x [expr {$x + ceil([width_of $inst] / $site_width + 2) * $site_width}]
}
puts "clock mux: [llength $mux_cells] cells placed at the south centre"

# phy port registers beside their pins
# Nine rows of registers one beside each pin (1.92 um apart), so that each
# row holds every ninth register without overlap.
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match phy_* $name]} continue
  set net [$bterm getNet]
  set register ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      set register [$iterm getInst]
    }
  }
  if {$register eq ""} continue
  set box [$bterm getBBox]
  lappend port_registers [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $register]
}
set index 0
foreach item [lsort -real -index 0 $port_registers] {
  lassign $item pin_x register
  set x [expr {$core_x + round(($pin_x - [width_of $register] / 2.0 - $core_x) / $site_width) * $site_width}]
  set y [expr {$core_y + ($index % 9 + 1) * $row_height}]
  place_cell $block $register $x $y
  incr index
}
puts "phy ports: $index registers placed at their pins"
