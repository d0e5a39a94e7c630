# SLEW AFTER TIMING REPAIR
# Timing repair and the incremental routes after it left about 20 outputs
# of the record mux at up to 365 ps of slew, on the long wires into the
# hub's west edge, which design repair at its default margin took as met.
# It runs once more on the final global route with a margin of 20%, and
# hold repair after it for the new buffers.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# M8 GUIDES
# M8 is the global router's top layer at no capacity (fastroute.tcl), so no
# route runs on it, but the guides of nets that leave a north M7 port along
# M7 still reach one layer up at the port's cell. Each M8 guide is moved
# down to M7, so that the detailed router can end at M7.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set upper [$tech findLayer M8]
set lower [$tech findLayer M7]
set moved 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $upper} {
      continue
    }
    set via [$guide getViaLayer]
    if {$via eq $upper} {
      set via $lower
    }
    odb::dbGuide_create $net $lower $via [$guide getBox] [$guide isCongested]
    odb::dbGuide_destroy $guide
    incr moved
  }
}
puts "M8 guides moved to M7: $moved"
write_guides $::env(RESULTS_DIR)/route.guide

# CROSSING NETS
# Nets that the global router took round a bank get guides straight across
# it on M7 (crossing.tcl). The guide file above is the router's own.
source flow/lrm_top/crossing.tcl
puts "Crossing nets in an M7 column: [crossing_nets]"
