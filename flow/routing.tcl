# signal layers
# TopMetal2 is left to the chip.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Every bank's buses reach its pin channel through the corridors, and the
# SRAMs block Metal1 to Metal4, so the corridors need most of their tracks:
# the lower layers keep only a small reserve for pin access.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4-Metal5 0.10
# TopMetal1 is the only upright layer over the SRAMs and carries no cell pins,
# so it keeps a small reserve. Without one (run T), global routing filled it over
# the top SRAM row, and detailed routing stalled at about 1,200 violations there,
# most of them shorts and spacing on Metal5 against the SRAMs' straps, where run R
# with this reserve routed clean.
set_global_routing_layer_adjustment TopMetal1 0.05
