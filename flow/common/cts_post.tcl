set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# Each memory clock pin joins the nearest buffer of its own branch that
# drives registers, so that it is clocked with the registers around it.
proc clock_leaves {net} {
  set leaves {}
  if {$net eq "NULL"} {
    return {}
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}
proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return 1e12
}
foreach {iterm net} $::macro_clock_pins {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best $net
  set nearest 1e12
  foreach leaf [clock_leaves $net] {
    set distance [driver_distance $leaf $x $y]
    if {$distance < $nearest} {
      set nearest $distance
      set best $leaf
    }
  }
  $iterm connect $best
  puts [format "Macro clock %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$nearest / double($dbu)}]]
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement
puts [format "Before repair: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow, %d hold ends" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min] \
  [sta::endpoint_violation_count min]]

# TIMING REPAIR
# Every scan hop and every input needs hold buffers at the fast corner, about
# one for each flop, which can pass the default cap of 20% of the instances.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -max_buffer_percent 35
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "Repaired: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
