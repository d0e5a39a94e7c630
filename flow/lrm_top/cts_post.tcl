# STRAY SINKS
# The tree builder's clustering leaves a few registers tens of microns from
# the leaf buffer that drives them (one 120 um away, with 137 ps of clock
# slew at TT). Each register over 40 um from its driver moves to the nearest
# leaf buffer of the same tree, that is behind the same clock gate or port.
set block [ord::get_db_block]
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [string match clk* [$inst getName]]}]
}
proc tree_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      dict lappend leaves [tree_root $net] [$driver getInst]
      break
    }
  }
}
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set moved 0
dict for {root buffers} $leaves {
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      set register [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$register getMaster] isSequential] || [distance $register $buffer] <= $reach} {
        continue
      }
      set nearest $buffer
      foreach other $buffers {
        if {[distance $register $other] < [distance $register $nearest]} {
          set nearest $other
        }
      }
      if {$nearest ne $buffer} {
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        incr moved
        puts "Clock sink [$register getName] from [$buffer getName] to [$nearest getName]"
      }
    }
  }
}
puts "Clock sinks moved to a nearer leaf: $moved"

# LOCAL LEAVES
# The broadcast copies, the root-gate enables and the partition resets sit in
# the channels, away from the rest of the top's registers, and the tree
# builder gave some of them no leaf of their own (bc_valid[1] 50 um and
# bank_cg_en[1] 90 um from their drivers, 150 ps of clock slew at TT). Each
# group of such registers on one leaf net, by placement region or else by
# 20 um tile, gets a leaf buffer at its centre. These registers keep the
# old leaf's level through a feed buffer (see FEED BUFFERS).
set region_of [dict create]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set region_of [$inst getName] [$region getName]
    }
  }
}
set tile [expr {20 * [$block getDbUnitsPerMicron]}]
set far [expr {25 * [$block getDbUnitsPerMicron]}]
set local [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
    continue
  }
  set buffer [$driver getInst]
  foreach iterm [$net getITerms] {
    set register [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$register getMaster] isSequential] || [distance $register $buffer] <= $far} {
      continue
    }
    if {[dict exists $region_of [$register getName]]} {
      set place [dict get $region_of [$register getName]]
    } else {
      lassign [$register getLocation] x y
      set place "tile_[expr {$x / $tile}]_[expr {$y / $tile}]"
    }
    dict lappend local [list [$net getName] $place] $iterm
  }
}
set leaf_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# FEED BUFFERS
# The local leaves of one old leaf's input net hang on a feed buffer of
# their own, placed beside the buffer that drives that net and fed from the
# net ahead of it. Hung on the input net itself, they loaded it with up to
# 60 fF of channel wire, so that every leaf below it came 20 to 30 ps after
# the other leaves of its level (u_allocator.adm_ready 469.0 ps against a
# mean of 445.0 ps at FF, u_clock_control.pin_event_q 753.8 ps against
# 706.2 ps at SS, run release_1_2). A net that no tree buffer drives feeds
# its local leaves directly.
set feeds [dict create]
set feed_count 0
proc feed_net {source count} {
  set block [ord::get_db_block]
  set driver [clock_driver $source]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
    return $source
  }
  set upper [$driver getInst]
  set feed [odb::dbInst_create $block [$upper getMaster] clkbuf_local_feed_$count]
  set net [odb::dbNet_create $block clknet_local_feed_$count]
  $net setSigType CLOCK
  [$feed findITerm A] connect [[$upper findITerm A] getNet]
  [$feed findITerm Y] connect $net
  $feed setLocation {*}[$upper getLocation]
  $feed setPlacementStatus PLACED
  puts "Feed buffer [$feed getName] beside [$upper getName] for the local leaves of [$source getName]"
  return $net
}

set added 0
dict for {key iterms} $local {
  lassign $key net_name place
  set old_leaf [[clock_driver [$block findNet $net_name]] getInst]
  set source [[$old_leaf findITerm A] getNet]
  if {![dict exists $feeds [$source getName]]} {
    dict set feeds [$source getName] [feed_net $source $feed_count]
    if {[dict get $feeds [$source getName]] ne $source} {
      incr feed_count
    }
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] rx ry
    incr x $rx
    incr y $ry
  }
  set leaf [odb::dbInst_create $block $leaf_master clkbuf_local_$added]
  set leaf_net [odb::dbNet_create $block clknet_local_$added]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect [dict get $feeds [$source getName]]
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $leaf setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  puts "Local leaf [$leaf getName] in $place: [llength $iterms] registers from [$old_leaf getName]"
  incr added
}
puts "Local leaf buffers: $added"

# PARTITION CLOCK BUFFERS
# A trunk buffer at the clk port feeds a chain of repeaters of its own for
# each partition, apart from the register tree, and a buffer beside each
# partition's clock pin ends it. The chains run up the west end of the band
# and along the middle of the channel to the pin, a repeater every 45 um, so
# that their delay is mostly cells, as the partitions' own trees are. A long
# unbuffered net to the east banks arrived 15 to 20 ps later against the top's
# registers at FF than at SS, and later again once routed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
set hub_box [[$block findInst u_hub] getBBox]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk [odb::dbInst_create $block $buffer_master clkbuf_partition_trunk]
set trunk_net [odb::dbNet_create $block clk_partition_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect [lindex $::partition_clock_pins 1]
[$trunk findITerm Y] connect $trunk_net
set trunk_x [expr {max([$port_box xMin], [$core xMin])}]
set trunk_y [$port_box yMin]
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus PLACED
set spacing [expr {45 * $dbu}]

proc place_in_core {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$site getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Points every spacing along a path of corners, the start left out.
proc points_along {corners spacing} {
  set points {}
  set walked 0
  set next $spacing
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next < $walked + $length} {
      set fraction [expr {double($next - $walked) / $length}]
      lappend points [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
      incr next $spacing
    }
    incr walked $length
  }
  return $points
}

foreach {iterm root} $::partition_clock_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {$name eq "u_hub"} {
    set corners [list $trunk_x $trunk_y $trunk_x $pin_y $pin_x $pin_y]
  } else {
    if {[$box yMin] >= [$hub_box yMax]} {
      set lane [expr {([$hub_box yMax] + [$box yMin]) / 2}]
    } else {
      set lane [expr {([$box yMax] + [$hub_box yMin]) / 2}]
    }
    set corners [list $trunk_x $trunk_y $trunk_x $lane $pin_x $lane $pin_x $pin_y]
  }
  set net $trunk_net
  set stage 0
  foreach {x y} [lrange [points_along $corners $spacing] 0 end-2] {
    set repeater [odb::dbInst_create $block $buffer_master clkbuf_partition_${name}_$stage]
    set output [odb::dbNet_create $block clk_partition_${name}_$stage]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    place_in_core $repeater $x $y
    set net $output
    incr stage
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_partition_$name]
  set pin_net [odb::dbNet_create $block clk_partition_$name]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  place_in_core $buffer $pin_x $pin_y
  puts "Partition $name: $stage repeaters to its clock pin"
}
estimate_parasitics -placement
repair_clock_nets

# BALANCE
# Each partition's registers should see the edge when the top's registers
# do, both taken midway between early and late, as the port budgets take
# them, at the slow and at the fast corner alike. A partition's registers
# come its own mean insertion after its pin, and the top's at the mean that
# the constraints use. The
# later side gets a chain of buffers at its root, the register tree one
# chain, each partition its own. Each partition's count of stages is the one
# whose worse corner is nearest to zero, since a buffer stage is about 25 ps
# at SS and 14 ps at FF while the partitions' trees scale by about 0.6.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::corners {slow fast}
set ::stage_delay [dict create slow 25.5 fast 14.1]
proc view_insertion {master corner} {
  set key [string toupper $corner]_LIB_FILES
  foreach lib $::env($key) {
    if {![string match *${master}_${corner}.lib $lib]} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
    set found {}
    foreach side {min max} {
      if {[regexp "${side}_clock_tree_path\[^\}\]*?values\\s*\\(\\s*\"\\s*(\[-0-9.eE+\]+)\\s*\[\",\]" $text -> value]} {
        lappend found [expr {$value * $scale}]
      }
    }
    if {[llength $found] == 2} {
      return [expr {([lindex $found 0] + [lindex $found 1]) / 2}]
    }
  }
  error "no min and max clock tree path in the $corner view of $master"
}

# The mean register arrival behind each partition's clk pin, measured on its
# netlist and SPEF, where the flow has it. The middle of the view's earliest
# and latest path lies 11 to 17 ps above that mean on the present views.
if {[info exists ::env(PARTITION_INSERTION)] && [file size $::env(PARTITION_INSERTION)] > 0} {
  source $::env(PARTITION_INSERTION)
}
proc partition_insertion {master corner} {
  if {[info exists ::partition_insertion($master,$corner)]} {
    return $::partition_insertion($master,$corner)
  }
  return [view_insertion $master $corner]
}

# Midway between early and late at the pin, in ps.
proc pin_arrival {name corner} {
  set pin [lindex [get_pins $name] 0]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times clk $corner] * 1e12}]
}
proc partition_offset {iterm corner} {
  set inst [$iterm getInst]
  set registers [mean_clock_arrival clk $corner]
  set arrival [pin_arrival [$inst getName]/clk $corner]
  set insertion [partition_insertion [[$inst getMaster] getName] $corner]
  return [expr {$arrival + $insertion - $registers}]
}
proc delay_chain {loads count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set net [[lindex $loads 0] getNet]
  lassign [[lindex $loads 0] getAvgXY] found x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    set output [odb::dbNet_create $block ${name}_${stage}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# Stages added to a partition less those added to the register tree, so that
# the worse of its two corners comes nearest to zero.
proc best_stages {offsets} {
  set best 0
  set best_cost 1e9
  for {set stages -20} {$stages <= 20} {incr stages} {
    set cost 0.0
    foreach corner $::corners {
      set left [expr {[dict get $offsets $corner] + $stages * [dict get $::stage_delay $corner]}]
      set cost [expr {max($cost, abs($left))}]
    }
    if {$cost < $best_cost} {
      set best $stages
      set best_cost $cost
    }
  }
  return $best
}

# EARLY GATED BRANCHES
# The port budgets count from the mean of all of the top's registers, and
# the admission registers behind their own clock gate came 40 ps ahead of
# it at SS and FF once routed (u_encoder.meta_q, run release_1_2), which
# was the early end of the port-register skew. Each clock gate of clk whose
# registers' mean lies ahead of the top's gets buffer stages after its
# output, as many as bring the worse corner nearest to zero. The gates are
# taken before the partitions, which then balance to the new mean.
estimate_parasitics -placement
set register_arrival [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set register_arrival [string map {\\ {}} [sta::get_full_name $pin]] $corners
}
set top_mean [dict create]
foreach corner $::corners {
  dict set top_mean $corner [mean_clock_arrival clk $corner]
}
proc gate_registers {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[gate_registers [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}
set delayed_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set registers {}
  foreach pin [gate_registers $output] {
    if {[dict exists $register_arrival $pin]} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set offsets [dict create]
  foreach corner $::corners {
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [dict get $register_arrival $pin $corner] * 1e12}]
    }
    dict set offsets $corner [expr {$sum / [llength $registers] - [dict get $top_mean $corner]}]
  }
  set stages [best_stages $offsets]
  if {$stages <= 0} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  delay_chain $loads $stages clkdelay_gate_$delayed_gates
  incr delayed_gates
  puts [format "Clock gate %s: %d registers %+.1f ps at SS, %+.1f ps at FF from the mean, %d delay stages" \
    [$inst getName] [llength $registers] [dict get $offsets slow] [dict get $offsets fast] $stages]
}
puts "Clock gates delayed: $delayed_gates"

# The register tree's chain goes between the clk port and every register
# subtree that the tree builder made, so that none of them is left early.
# A second pass trims what the first one's stage estimate missed.
proc register_loads {} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_partition_trunk"} {
      lappend loads $iterm
    }
  }
  return $loads
}
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set relative [dict create]
  foreach {iterm root} $::partition_clock_pins {
    set name [[$iterm getInst] getName]
    set offsets [dict create]
    foreach corner $::corners {
      dict set offsets $corner [partition_offset $iterm $corner]
    }
    dict set relative $name [best_stages $offsets]
    puts [format "Pass %d, partition %s: %+.1f ps at SS, %+.1f ps at FF against the registers" \
      $pass $name [dict get $offsets slow] [dict get $offsets fast]]
  }
  set register_stages [expr {max(0, -[tcl::mathfunc::min {*}[dict values $relative]])}]
  if {$register_stages > 0} {
    delay_chain [register_loads] $register_stages clkdelay_registers_$pass
  }
  set added $register_stages
  foreach {iterm root} $::partition_clock_pins {
    set name [[$iterm getInst] getName]
    set stages [expr {[dict get $relative $name] + $register_stages}]
    if {$stages > 0} {
      set buffer [[ord::get_db_block] findInst clkbuf_partition_$name]
      delay_chain [list [$buffer findITerm A]] $stages clkdelay_${name}_$pass
      incr added $stages
    }
    puts "Pass $pass, partition $name: $stages delay stages"
  }
  puts "Pass $pass, register tree: $register_stages delay stages"
  if {!$added} {
    break
  }
}

# HUB ENABLE REGISTER
# The hub's enable register takes the hub's release outputs through eight
# levels of top logic, and its D path came out within a few picoseconds of
# the period even with its own gates beside it. Its clock comes two buffers
# after its leaf, so that the D path gains about 50 ps from the path into
# the hub's cg_en pin, which waits only on the hub's own enable logic at
# the root gate.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_clock_control.hub_cg_en*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    delay_chain [list [$inst findITerm CLK]] 2 clkdelay_hub_enable
    puts "Hub enable register [$inst getName] clocked two buffers late"
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
save_progress 4_1_balanced

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# HOLD MARGIN AT THE PARTITIONS
# A partition view's hold arcs take its registers' clock without the late
# derate, so flat timing read hold 25 ps worse at SS than the top did on the
# views (u_bank2/adm_code[173], -18.5 ps flat against +6.2 ps). The flow
# adds that to the hold uncertainty of the partition clock pins, which only
# the checks at the partitions' inputs use. Sign-off's constraints keep 8 ps.
set_clock_uncertainty -hold 30 [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk u_hub/clk}]
estimate_parasitics -placement
puts [format "Before repair: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]

# CLOCK ARRIVALS
# Partition clock pins against the top's own registers, whose spread the
# latency report gives. Each partition's insertion delay comes from the
# clock tree path arcs of its view at each corner.
report_clock_latency -include_internal_latency -digits 1
foreach {iterm root} $::partition_clock_pins {
  set name [[$iterm getInst] getName]
  set line "Clock pin $name/clk"
  foreach corner $::corners {
    append line [format ", %s %.1f ps with its registers %+.1f ps from the top's (mean %.1f ps)" $corner \
      [pin_arrival $name/clk $corner] [partition_offset $iterm $corner] [mean_clock_arrival clk $corner]]
  }
  puts $line
}

# TIMING REPAIR
# Every input port meets its first register with no delay of its own against
# the mean clock arrival, so hold repair buffers most of the 500 inputs. The
# resizer's default cap of a fifth of the instances stops short of that.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -max_buffer_percent 60
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "Repaired: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
