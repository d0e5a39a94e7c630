set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# Each memory gets a leaf buffer of its own beside its clock pins, driven by
# the net that drives the nearest register leaf of its gated branch, so that
# it is clocked with the registers around it. The pins load 25 fF each, and
# on a register leaf 50 um away they arrived 140 ps after the registers,
# which no hold buffer at the memory inputs could cover without breaking setup.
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
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set pins_by_macro {}
foreach {iterm net} $::macro_clock_pins {
  dict lappend pins_by_macro [[$iterm getInst] getName] [list $iterm $net]
}
dict for {macro pins} $pins_by_macro {
  lassign [lindex $pins 0] first_pin net
  lassign [$first_pin getAvgXY] found x y
  set parent $net
  set master [[[driver_of $net] getInst] getMaster]
  set nearest 1e12
  foreach leaf [clock_leaves $net] {
    set driver [driver_of $leaf]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $nearest && [[$driver getInst] findITerm A] ne "NULL"} {
      set nearest $distance
      set parent [[[$driver getInst] findITerm A] getNet]
      set master [[$driver getInst] getMaster]
    }
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_[string map {. _} $macro]"]
  set leaf [odb::dbNet_create $block "clknet_macro_[string map {. _} $macro]"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  foreach item $pins {
    [lindex $item 0] connect $leaf
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Macro clock %s on %s beside its pins, fed from %s" $macro [$buffer getName] [$parent getName]]
}

# GATED BRANCHES
# The tree builder starts each gated branch of the bank with a BUFx24 at the
# middle of its registers, up to 18 um from the ICGx1 that drives it. Routed,
# that wire carried about 50% more capacitance than the clock wire estimate,
# the gate's output slew rose from 80 to 140 ps and its branch arrived up to
# 33 ps later than after the tree. The branch buffer stands beside its gate
# instead, so that the long wire hangs on the BUFx24. The hub keeps its own
# branches as built.
if {$::env(DESIGN_NAME) eq "lrm_bank"} {
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] eq "u_root_gate.u_icg"} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set branch [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match BUF* [[$branch getMaster] getName]]} {
      continue
    }
    lassign [$gate getLocation] gate_x gate_y
    lassign [$branch getLocation] branch_x branch_y
    if {abs($gate_x - $branch_x) + abs($gate_y - $branch_y) <= 5 * $dbu} {
      continue
    }
    $branch setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
    $branch setPlacementStatus PLACED
    incr moved
  }
  puts "Gated branch buffers moved beside their gates: $moved"
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect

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
unset_dont_use [get_lib_cells */SDFH*]
repair_timing_helper -max_buffer_percent 35

# The joint repair can stop at its iteration limit with hold still failing
# (RSZ-0064, the bank's memory data inputs at -36 ps), where a hold pass of
# its own meets the margin with a few dozen buffers.
if {[worst_slack -corner fast -min] < 0} {
  repair_timing_helper -hold -max_buffer_percent 35
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "Repaired: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
