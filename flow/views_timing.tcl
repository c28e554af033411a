set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set corner $::env(CORNER)

# One corner a session. With both corners loaded the fast view takes the slow
# clock-to-output, which would hide hold misses in the chip.
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(DB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

write_timing_model -library_name $::env(LIBRARY) -cell_name harleston_ssa $::env(LIBERTY)
