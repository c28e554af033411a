set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 12} {
  error "expected twelve $sram_master instances, found [llength $banks]"
}

set sram_width 784.48
set sram_height 118.78
set row_height 3.78
set site_width 0.48

# band geometry
# Each pair of rows faces its pins across a 136 um channel for the bank
# registers, hold cells and the buses of two banks, which enter it from the
# corridors. The pairs stand 22.7 um apart, back to back, which leaves room
# for the supply straps and a few cells.
set pin_channel [expr {36 * $row_height}]
set back_gap [expr {6 * $row_height}]
# The two corridors carry the buses into the middle column as well as their
# share of the north-south wires, so each takes six sixteenths of the free
# width and each edge strip two. Run K's global route crossed the top SRAM row
# with about 780 wires in each corridor and 180 to 260 in each edge strip.
set free_width [expr {$core_width - 3 * $sram_width}]
set edge_strip [expr {2.0 * $free_width / 16.0}]
set corridor [expr {6.0 * $free_width / 16.0}]
set band_height [expr {4 * $sram_height + 2 * $pin_channel + $back_gap}]
# The link pipes and tag files south of the band hold about three fifths of
# the logic that lies outside it, so the band stands north of the middle.
set south_share 0.6
set band_y [expr {$core_y + round($south_share * ($core_height - $band_height) / $row_height) * $row_height}]

# gcell alignment
# The global router takes a gcell that an SRAM edge cuts as blocked on Metal1
# to Metal4, and the read data leaves the band northwards through the gcells
# above the top row. The band moves by up to two rows so that the top edge
# lies low in its gcell, which leaves the gcell above it free.
set gcell [expr {15 * [ord::dbu_to_microns [[[ord::get_db_tech] findLayer Metal2] getPitch]]}]
set best_shift 0
set best_room -1.0
for {set shift -2} {$shift <= 2} {incr shift} {
  set offset [expr {fmod($band_y + $shift * $row_height + $band_height, $gcell)}]
  set room [expr {min($offset, $gcell / 2.0 - $offset)}]
  if {$room > $best_room} {
    set best_room $room
    set best_shift $shift
  }
}
set band_y [expr {$band_y + $best_shift * $row_height}]
puts [format "band at y %.2f um, top edge %.2f um into its gcell" $band_y [expr {fmod($band_y + $band_height, $gcell)}]]

set row_y [list \
  $band_y \
  [expr {$band_y + $sram_height + $pin_channel}] \
  [expr {$band_y + 2 * $sram_height + $pin_channel + $back_gap}] \
  [expr {$band_y + 3 * $sram_height + 2 * $pin_channel + $back_gap}]]
set row_orientation {MX R0 MX R0}

# banks by name order, 0 to 3 in the west column from the south
set halo 10.0
set index 0
foreach name $banks {
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set x [expr {$core_x + round(($edge_strip + $column * ($sram_width + $corridor)) / $site_width) * $site_width}]
  set y [lindex $row_y $row]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $row_orientation $row]

  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [ord::microns_to_dbu $halo]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $halo]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
  incr index
}

# corridor keep-outs
# The SRAMs block Metal1 to Metal4, so every north-south wire and every bus
# into a pin channel passes the corridors and the edge strips beside the band.
# Soft blockages keep the placer from filling them with cells.
set band_top [expr {[lindex $row_y 3] + $sram_height}]
set strips [list [list $core_x $edge_strip]]
for {set column 0} {$column < 3} {incr column} {
  set left [expr {$core_x + $edge_strip + $column * ($sram_width + $corridor) + $sram_width}]
  lappend strips [list $left [expr {$column < 2 ? $corridor : $edge_strip}]]
}
foreach strip $strips {
  lassign $strip left width
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $band_y] \
    [ord::microns_to_dbu [expr {$left + $width}]] [ord::microns_to_dbu $band_top]]
  $blockage setSoft
}

# channel keep-outs
# The bank registers stand in the eleven rows beside each pin edge. Left open,
# the middle of a channel fills with tag file and link table logic from the
# south, whose wires then cross the SRAM rows on the one upright layer above
# them. A soft blockage over the middle keeps that logic south of the band.
set bank_depth [expr {11 * $row_height}]
foreach channel_y [list [expr {[lindex $row_y 0] + $sram_height}] [expr {[lindex $row_y 2] + $sram_height}]] {
  for {set column 0} {$column < 3} {incr column} {
    set left [expr {$core_x + $edge_strip + $column * ($sram_width + $corridor)}]
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $left] [ord::microns_to_dbu [expr {$channel_y + $bank_depth}]] \
      [ord::microns_to_dbu [expr {$left + $sram_width}]] [ord::microns_to_dbu [expr {$channel_y + $pin_channel - $bank_depth}]]]
    $blockage setSoft
  }
}
