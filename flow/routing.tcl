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
# so it keeps no reserve. With its tracks at 3.28 um a gcell holds two of them
# or fewer, and a reserve of 0.05 left run R's global route 370 tracks over on
# this layer at 32% use, where detailed routing then finished clean.
set_global_routing_layer_adjustment TopMetal1 0.0
