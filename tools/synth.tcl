set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# The platform bars the clock gates, the sighold cell and the strong reset flop
# from mapping. The wrappers' own clock gates stay as instantiated.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlygate4sd*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_slang -top $::env(SYNTH_TOP) -G TAG_COUNT=$::env(TAG_COUNT) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
