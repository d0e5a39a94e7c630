# SETUP REPAIR
# Placement ends repaired, so that its report shows what the tree starts from.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
# Cells added by buffering and repair join the supply nets.
global_connect
