read_db $::env(TOP_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
