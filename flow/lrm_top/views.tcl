# Netlist and parasitics of the routed top for flat timing across the levels,
# one SPEF a corner, named as the partitions name theirs. The partitions stay
# instances here, and their own SPEF covers what lies inside them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
file mkdir $views

# NET NAMES
# Databases built before the delay chains named their nets apart give each
# chain net its buffer's name, which netlist and SPEF readers take for the
# instance.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# NETLIST
if {$::env(CORNERS) eq "slow"} {
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
}

# PARASITICS
# The kit ships one set of extraction rules, so both corners extract from
# the same model, each in a session of its own as the partitions do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$::env(CORNERS).spef
