set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(DB)
set block [ord::get_db_block]

# scan input delay
# The tester's hold budget at scan_in is taken at the core tree's latency, and
# the first register of a chain can be clocked later than that. In run Q three
# chains missed shift hold by up to 0.037 ns at the fast corner once routed,
# where the repair on estimates had seen them pass. Each scan input gets one
# delay cell ahead of its first register, and both nets are kept from later
# repair, which does not time them in gen2.
set inserted 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $loads] == 0} {
    puts "scan inputs: [$bterm getName] drives nothing"
    exit 1
  }
  set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads -buffer_name scan_input -net_name scan_input]
  $net setDoNotTouch 1
  [[$delay findITerm X] getNet] setDoNotTouch 1
  incr inserted
}
puts "scan inputs: $inserted delay cells"
if {$inserted != 16} {
  puts "scan inputs: 16 expected"
  exit 1
}
detailed_placement
write_db $::env(DB)
