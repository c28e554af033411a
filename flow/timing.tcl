set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(CORNER)

# one corner a session, as sign-off times it
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(DB)

if {$::env(STAGE) ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$::env(MODE).sdc
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement

# results by mode
set report $::env(REPORT)
puts "result $::env(MODE) $corner setup_wns [format %.3f [worst_slack -max]] setup_tns [format %.2f [total_negative_slack -max]] hold_wns [format %.3f [worst_slack -min]] hold_tns [format %.2f [total_negative_slack -min]]"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
check_setup -verbose > $report.check_setup.rpt

# hold at the outputs apart
# The flow leaves output hold to the routed hold and shift passes, so before
# routing it is reported apart from hold at the registers and macros.
set output_hold 1.0e30
foreach path_end [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1 -endpoint_path_count 1] {
  set output_hold [expr {min($output_hold, [sta::format_time [$path_end slack] 3])}]
}
set_false_path -hold -to [all_outputs]
puts "outputs $::env(MODE) $corner hold_wns [format %.3f $output_hold] internal_hold_wns [format %.3f [worst_slack -min]]"
