# PARTITION CLOCK BUFFERS
# Each partition clock pin is driven by a buffer beside it, fed from the
# root net ahead of the register tree. The pin then leads the top's registers
# by about the tree below the root, which stands for the partition's own
# insertion delay.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set site [[lindex [$block getRows] 0] getSite]
foreach {iterm root} $::partition_clock_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_partition_$name]
  set net [odb::dbNet_create $block clk_partition_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$site getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
puts [format "Before repair: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]

# CLOCK ARRIVALS
# Partition clock pins against the top's own registers, whose spread the
# latency report gives. Each partition's insertion delay comes from the
# clock tree path arcs of its view.
report_clock_latency -include_internal_latency -digits 1
foreach {iterm root} $::partition_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/clk]
  puts [format "Clock pin %s: %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# TIMING REPAIR
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "Repaired: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
