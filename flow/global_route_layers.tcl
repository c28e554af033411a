# routing reserve
# The placer sees the floorplan's reserve and spreads the crowded north of the
# band by it. North of the band the read data, the FIFO halves and the replay
# buffers fan out horizontally from the corridors' upper ends on Metal3, so the
# router gets a smaller reserve there. Metal5 carries no cell pins, only the
# vias up to the straps.
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal5 0.05
