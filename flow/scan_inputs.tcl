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
# delay cell ahead of its first register, kept from later repair, which does
# not time it in gen2.
# The cell stands at its pin. In run Y the cell was placed near the register,
# and the kept net from the pin broke the antenna rule on five inputs.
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
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED

  # The kept cell is not buffered by repair, and in run AA one of them drove
  # 301.9 fF of wire against 300 fF. A buffer beside it drives the wire.
  set drive [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[[$delay findITerm X] getNet] getName]] \
    -buffer_name scan_input_drive -net_name scan_input_drive]
  $drive setLocation $x $y
  $drive setPlacementStatus PLACED
  $delay setDoNotTouch 1
  incr inserted
}
puts "scan inputs: $inserted delay cells"
if {$inserted != 16} {
  puts "scan inputs: 16 expected"
  exit 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {![string match scan_input* [$inst getName]]} continue
  set box [$inst getBBox]
  puts "scan inputs: [$inst getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}
write_db $::env(DB)
