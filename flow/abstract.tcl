read_db $::env(ROUTED_DB)

# each layer that the block uses is closed over the whole die, which leaves TopMetal2 free for the chip
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
