source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# EXTRACTION
# The flow's own rules, as in the final report. This session writes only
# the SPEF, because extraction reorders the wires of every net in the
# database, and the detailed router read the reordered wires of the repair
# as broken (547 nets without connection, 643,244 violations in its first
# pass).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_repair.spef
