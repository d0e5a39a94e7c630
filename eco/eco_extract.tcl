source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

# The extraction reorders and rewrites the wires of every net in the
# session's database (the written odb lost more than half of its wire
# records), so it runs in a session of its own that writes only the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
