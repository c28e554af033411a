source [file join [file dirname [info script]] global_route_layers.tcl]

# Output hold is left to the routed hold passes. With it, repair at global
# route made 77 output buffers delay cells in run AG, and 7 PHY outputs then
# missed setup by 0.024 ns on extracted wires, where they met hold without the
# cells. flow/global_route_post.tcl takes the exception off again.
set_false_path -hold -to [all_outputs]

# Late long nets get the upper layers before the route (PNR_LATE_NETS, see
# tools/README.rst).
source $::env(PNR_LATE_NETS)
