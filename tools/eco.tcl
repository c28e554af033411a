set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source flow/wire_rc.tcl
source flow/routing.tcl
source flow/global_route_pre.tcl

# timing on the router's own extraction
# The vias take the kit's resistance per cut, as the sign-off's extraction
# does, in place of the platform's 2 ohm.
set rules $platform/rcx_patterns.rules
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -for_timing -ext_model_file $rules
puts "eco before: setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"

# The routed layout is repaired in rounds on extracted wires: each round sizes
# and buffers, routes what changed and extracts again, and a round is kept
# only if it gains. In run R one round took the router's reading of gen2 setup
# from -0.865 to -0.019 ns, where the sign-off read -0.669 ns on the result:
# its slow corner takes the rules' maximum, about 11% over nominal, so the
# repair aims 0.5 ns beyond zero.
# Run V's worst path ended in a nand4_1 with 2.37 ns of slew on a long wire, just
# inside its limit of 2.507 ns, so design repair keeps 40% of the slew limit in
# hand here.
repair_routed_timing -rounds $::env(ECO_ROUNDS) -more_rounds -all_gains \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -design_args [list -slew_margin 40 -cap_margin 20] \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1]

extract_parasitics -for_timing -ext_model_file $rules
puts "eco after: setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"
check_antennas
write_db $::env(ECO_DB_OUT)
