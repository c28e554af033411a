# bank registers stay at their pins
# Later setup repair moves registers along late paths. In run Q it took bank
# 7's address registers across the SRAM row to the north of the band, and the
# address pins then saw 1.9 kohm of wire. Once legalized beside their pins, the
# registers of every bank are locked.
set locked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_page_buffer\.u_bank_[0-9]+\.} [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "bank registers locked: $locked"

# setup repair under ideal clocks
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
