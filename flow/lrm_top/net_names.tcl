# NET NAMES
# Databases built before the delay chains named their nets apart give each
# chain net its buffer's name, which netlist readers take for the instance.
# Only names change here, so the GDS stays as it is.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Nets renamed apart from their instances: $renamed"
if {$renamed > 0} {
  write_db $::env(RESULTS_DIR)/6_final.odb
  write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
}
