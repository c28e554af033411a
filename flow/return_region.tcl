set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height 3.78
set halo 10.0

# read return
# The and-or stage between the banks' read registers and the port read
# registers settles at the middle of the band when left free, so the read
# data of all twelve banks converges on the middle column's upper channel and
# overflows its mouths. A fence just north of the band gives it the open
# horizontal layers there instead.
set members {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match {u_page_buffer.rd_data*} [$inst getName]]} {
    lappend members $inst
    lappend pending $inst
  }
}
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[dict exists $seen [$source getName]] || [$master isBlock] || [$master isSequential]} continue
      dict set seen [$source getName] 1
      lappend members $source
      lappend pending $source
    }
  }
}

set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The fence spans the core and is made tall enough to fill to half, so
# that each port's share can sit below its own read registers.
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
set core_y [ord::dbu_to_microns [$core yMin]]
set width [ord::dbu_to_microns [$core dx]]
set first_row [expr {int(ceil(([ord::dbu_to_microns $band_top] + $halo - $core_y) / $row_height))}]
set rows [expr {max(6, int(ceil(2.0 * $area / $width / $row_height)))}]
set y_low [ord::microns_to_dbu [expr {$core_y + $first_row * $row_height}]]
set y_high [ord::microns_to_dbu [expr {$core_y + ($first_row + $rows) * $row_height}]]

set region [odb::dbRegion_create $block read_return]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] $y_low [$core xMax] $y_high
set group [odb::dbGroup_create $region read_return]
foreach inst $members {
  $group addInst $inst
}
puts "read return: [llength $members] cells, [format %.0f $area] um2, fenced in $rows rows from [format %.2f [ord::dbu_to_microns $y_low]] um"
