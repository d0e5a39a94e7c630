# SETUP REPAIR
# Placement ends repaired, so that its report shows what the tree starts from.
set_dont_use $::env(DONT_USE_CELLS)
# Scan flops are barred only so that synthesis maps plain flops. Repair
# may size them, because a scan flop's QN often drives a wide select.
unset_dont_use [get_lib_cells */SDFH*]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
# Cells added by buffering and repair join the supply nets.
global_connect
