read_db $::env(DB)

# Every layer that the block uses is closed over the die, so the chip routes
# over it on TopMetal2 alone and reaches the pins at the edges.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
