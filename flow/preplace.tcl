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
# clock ports. Each functional leg drives a root OR through the cell that stops
# it in test_mode (a nor2b), and the scan legs drive the same ORs directly.
set legs [lsort -unique [concat [net_loads $block pclk_g2] [net_loads $block pclk_g1]]]
proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads [$load getInst] }
      }
    }
  }
  return $loads
}
set roots {}
set leg_offs {}
foreach leg $legs {
  foreach load [output_loads $leg] {
    set master [[$load getMaster] getName]
    if {[string match sg13g2_or* $master]} {
      lappend roots $load
    } elseif {[string match sg13g2_nor2b* $master]} {
      lappend leg_offs $load
      foreach root [output_loads $load] {
        if {[string match sg13g2_or* [[$root getMaster] getName]]} { lappend roots $root }
      }
    }
  }
}
set roots [lsort -unique $roots]
set leg_offs [lsort -unique $leg_offs]
set scan_legs {}
foreach root $roots {
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [$driver getInst] ni $legs && [$driver getInst] ni $leg_offs} {
          lappend scan_legs [$driver getInst]
        }
      }
    }
  }
}
set mux_cells [concat $roots $leg_offs $legs [lsort -unique $scan_legs]]
set x [expr {$core_x + round(($die_centre - $core_x - 60.0) / $site_width) * $site_width}]
set y [expr {$core_y + 12 * $row_height}]
foreach inst $mux_cells {
  place_cell $block $inst $x $y
  set x [expr {$x + ceil([width_of $inst] / $site_width + 2) * $site_width}]
}
puts "clock mux: [llength $mux_cells] cells placed at the south centre"

# clock input buffers
# Every switching port must meet a buffer before any logic, and the PHY clocks
# went straight into the legs and synchronizer muxes. Each gets one buffer at
# its pin, in the first row.
foreach port {pclk_g2 pclk_g1} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set buffer [insert_buffer -net [get_nets $port] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_input -net_name ${port}_input]
  set inst [$block findInst [get_full_name $buffer]]
  set x [expr {$core_x + round(($pin_x - [width_of $inst] / 2.0 - $core_x) / $site_width) * $site_width}]
  place_cell $block $inst $x $core_y
  puts "clock input buffer [$inst getName] at [format %.2f $x] um"
}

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

# port registers on their side of the band
# The placer spread each port's registers over both sides of the band, so the
# tag file, router and queue buses crossed the corridors. The registers of
# each port go down FIRM, in name order, over the port's quarter of its side:
# link pipe, router and tag file south, the tag file nearest the band, and the
# emulator FIFOs, order queue and replay north, the FIFOs at the edge. Global
# placement then draws their logic to them.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}
set band_bottom [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box yMin}]]]
set band_top [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box yMax}]]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [ord::dbu_to_microns [$core dx]]
set keep_off 12.0

proc port_registers {block port pattern} {
  set registers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[regexp "^g_port\\\[$port\\\]\\.($pattern)\\." $name]} {
      lappend registers [list $name $inst]
    }
  }
  lmap item [lsort -dictionary -index 0 $registers] {lindex $item 1}
}

# Rows are filled from the first row given towards the last, evenly along
# each row, so that the registers take an even share of every row.
proc seed_registers {block registers x0 x1 first_row last_row} {
  set row_height 3.78
  set site_width 0.48
  set rows [expr {abs($last_row - $first_row) + 1}]
  set per_row [expr {int(ceil([llength $registers] / double($rows)))}]
  set pitch [expr {($x1 - $x0) / $per_row}]
  set step [expr {$last_row >= $first_row ? 1 : -1}]
  set index 0
  foreach inst $registers {
    set row [expr {$first_row + $step * ($index / $per_row)}]
    set x [expr {$x0 + floor((($index % $per_row) + 0.5) * $pitch / $site_width) * $site_width}]
    place_cell $block $inst $x [expr {$::core_y_origin + $row * $row_height}]
    incr index
  }
}

set ::core_y_origin $core_y
set band_rows 8
set south_first 14
set south_last [expr {int(floor(($band_bottom - $keep_off - $core_y) / $row_height)) - 1}]
set north_first [expr {int(floor(($core_top - $core_y) / $row_height)) - 2}]
set north_last [expr {int(ceil(($band_top + $keep_off - $core_y) / $row_height)) + 1}]
for {set port 0} {$port < 4} {incr port} {
  set x0 [expr {$core_x + $port * $core_width / 4.0}]
  set x1 [expr {$x0 + $core_width / 4.0 - 20.0}]
  set south [port_registers $block $port {u_link_pipe|u_port_engine\.(u_chain|u_router|u_tags)}]
  seed_registers $block $south $x0 $x1 $south_first [expr {$south_last - $band_rows}]
  set north [port_registers $block $port {u_d2h_bridge|u_h2d_bridge|u_port_engine\.(u_queue|u_replay)}]
  seed_registers $block $north $x0 $x1 $north_first [expr {$north_last + $band_rows}]
  puts "port $port: [llength $south] registers south, [llength $north] north"
}

# page buffer ports beside their port's logic
# Each write buffer lies in the south rows nearest the band, and each read
# return register in the north rows nearest it, in its port's quarter, so the
# bank buses fan out from four places instead of one.
for {set port 0} {$port < 4} {incr port} {
  set x0 [expr {$core_x + $port * $core_width / 4.0}]
  set x1 [expr {$x0 + $core_width / 4.0 - 20.0}]
  set write_buffer {}
  set read_return {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[string match "u_page_buffer.write_port\\\[$port\\\].*" $name]} {
      lappend write_buffer $inst
    } elseif {[regexp {^u_page_buffer\.(rd_data|rd_data_valid|read_select_q)\[(\d+)\]} $name match bus bit]} {
      # synthesis flattens the per-port vectors
      set width [dict get {rd_data 64 rd_data_valid 1 read_select_q 12} $bus]
      if {$bit / $width == $port} {
        lappend read_return $inst
      }
    }
  }
  seed_registers $block $write_buffer $x0 $x1 [expr {$south_last - $band_rows + 1}] $south_last
  seed_registers $block $read_return $x0 $x1 [expr {$north_last + $band_rows - 1}] $north_last
  puts "port $port: [llength $write_buffer] write buffer and [llength $read_return] read return registers"
}

# bank registers beside their SRAM pins
# Each bank's address, data, mask, enable and read data registers go FIRM in
# the channel rows next to its pin edge, each over the pin that it serves, so
# that no register of a far bank lies across a row of SRAMs.
set bank_rows 8
set halo_rows 3
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set box [$sram getBBox]
  set pins_up [expr {[$sram getOrient] eq "MX"}]
  if {$pins_up} {
    set first_row [expr {int(ceil(([ord::dbu_to_microns [$box yMax]] - $core_y) / $row_height)) + $halo_rows}]
    set step 1
  } else {
    set first_row [expr {int(floor(([ord::dbu_to_microns [$box yMin]] - $core_y) / $row_height)) - $halo_rows - 1}]
    set step -1
  }
  # a mask register serves many pins, and stands at their middle
  set pin_xs [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^A_(DIN|BM|ADDR|DOUT|MEN|WEN|REN)} [[$iterm getMTerm] getName]]} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $sram && [[$inst getMaster] findMTerm SCD] ne "NULL" && [$inst getPlacementStatus] ne "FIRM"} {
        set pin_box [$iterm getBBox]
        dict lappend pin_xs $inst [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      }
    }
  }
  set registers {}
  dict for {inst xs} $pin_xs {
    lappend registers [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $inst]
  }
  set index 0
  foreach item [lsort -real -index 0 $registers] {
    lassign $item pin_x inst
    set width [width_of $inst]
    set x [expr {$core_x + round(($pin_x - $width / 2.0 - $core_x) / $site_width) * $site_width}]
    set row [expr {$first_row + $step * ($index % $bank_rows)}]
    place_cell $block $inst $x [expr {$core_y + $row * $row_height}]
    incr index
  }
  puts "[$sram getName]: $index registers at its pins"
}

source [file join [file dirname [info script]] return_region.tcl]
