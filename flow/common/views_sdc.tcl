# The functional constraints as the top reads them, written after the tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_slow.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_NAME).sdc
