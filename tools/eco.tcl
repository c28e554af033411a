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
source flow/global_route_layers.tcl

# timing on the router's own extraction
# The vias take the kit's resistance per cut, as the sign-off's extraction
# does, in place of the platform's 2 ohm. The rules are the kit's with their
# capacitance scaled to the corner that the pass repairs (1.12 at the slow
# corner, 0.88 at the fast one), as the sign-off's parasitics are. On run Y's
# layout the unscaled rules read gen2 setup at -0.181 ns and the scaled ones at
# -0.620 ns, where the sign-off read -0.573 ns.
set rules $::env(ECO_RULES)
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -for_timing -ext_model_file $rules
puts "eco before: setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"

# The routed layout is repaired in rounds on extracted wires: each round sizes
# and buffers, routes what changed and extracts again, and a round is kept
# only if it gains.
# The database carries -close_reachable 1 from the floorplan. In the routed
# ECO it added a second phase that counts the worst ends as met and repairs the
# rest: in run AN its four repair calls took 5,557 s of the 6,100 s gen2 pass
# (14 s each in the first phase), and the true worst went from -0.339 ns to
# -0.354 ns. Without it, a trial on run AN's routed database (four cores) took
# 10.5 minutes and ended at -0.286 ns. The placement and global-route repairs
# keep the setting.
set_opt_config -close_reachable 0

# No rounds beyond ECO_ROUNDS: on run BE's layout the two extra rounds of
# -more_rounds changed no cell and were undone (2,222 s), and so was the late-net
# step that followed them (950 s); without them the gen2 pass took 2,819 s on
# run BI and ended at the same slack.
repair_routed_timing -rounds $::env(ECO_ROUNDS) -all_gains \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 20] \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1]

extract_parasitics -for_timing -ext_model_file $rules
puts "eco after: setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"
check_antennas
write_db $::env(ECO_DB_OUT)
