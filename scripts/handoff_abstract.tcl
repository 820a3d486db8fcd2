read_db $::env(HANDOFF_ODB)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
