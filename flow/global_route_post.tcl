unset_path_exceptions -hold -to [all_outputs]

# setup on settled routes
# The stage's repair routes its new nets over the capacity, and the incremental
# router then moves nets round the crowded gcells. On run AG's netlist that
# took the estimate from -0.545 to -1.381 ns after the repair had ended. One
# more setup repair on the settled routes took it back to -0.879 ns. A second
# round gained nothing, and its rerouting lost 0.06 ns.
estimate_parasitics -global_routing
puts "global route settled: setup [format %.3f [worst_slack -max]]"
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route repaired again: setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"
