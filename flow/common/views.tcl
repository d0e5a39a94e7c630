# Hand-off views of a routed partition at the one corner that the session
# loads. A second corner in the same session would give its timing model the
# slow clock-to-output at the fast corner too.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# CONSTRAINTS
# The functional mode without input drivers, because write_timing_model adds
# the port driver's delay to every arc that it writes.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
}
report_worst_slack -max
report_worst_slack -min
