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

# PARTITION CLOCK BUFFERS
# Each partition clock pin is driven by a buffer beside it. A trunk buffer
# at the clock port feeds them, apart from the register tree, and its long
# net gets repeaters. The pins then lead the top's registers by about the
# register tree, which stands for the partitions' own insertion delay.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk [odb::dbInst_create $block $buffer_master clkbuf_partition_trunk]
set trunk_net [odb::dbNet_create $block clk_partition_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect [lindex $::partition_clock_pins 1]
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [expr {max([$port_box xMin], [$core xMin])}] [$port_box yMin]
$trunk setPlacementStatus PLACED
foreach {iterm root} $::partition_clock_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_partition_$name]
  set net [odb::dbNet_create $block clk_partition_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$site getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_clock_nets

# BALANCE
# Each partition's registers should see the edge when the top's registers
# do, both taken midway between early and late at the slow corner, as the
# port budgets take them. A partition's registers lie between the earliest
# and the latest clock tree path of its view, and the top's come from the
# mean that the constraints use. The later side gets a chain of buffers at
# its root, the register tree one chain, each partition its own.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
proc view_insertion {master} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match *${master}_slow.lib $lib]} {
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
  error "no min and max clock tree path in the slow view of $master"
}

# The branch to a partition pin is a chain of buffers, so its early arrival
# is the late one at the ratio of the OCV derates.
set ::derate_ratio [expr {0.95 / 1.05}]
proc pin_arrival {name} {
  set late [get_property [get_pins $name] arrival_max_rise]
  return [expr {$late * (1 + $::derate_ratio) / 2}]
}
proc register_arrival {} {
  return [mean_clock_arrival clk slow]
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

# The register tree's chain goes between the clk port and every register
# subtree that the tree builder made, so that none of them is left early.
# A second pass trims what the first one's stage estimate missed.
set ::stage_delay 26.0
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
  set registers [register_arrival]
  set late {}
  foreach {iterm root} $::partition_clock_pins {
    set name [[$iterm getInst] getName]
    set insertion [view_insertion [[[$iterm getInst] getMaster] getName]]
    set arrival [pin_arrival $name/clk]
    dict set late $name [expr {$arrival + $insertion - $registers}]
  }
  set ahead [expr {max(0.0, [tcl::mathfunc::max {*}[dict values $late]])}]
  set register_stages [expr {int(round($ahead / $::stage_delay))}]
  if {$register_stages > 0} {
    delay_chain [register_loads] $register_stages clkdelay_registers_$pass
  }
  set added $register_stages
  foreach {iterm root} $::partition_clock_pins {
    set name [[$iterm getInst] getName]
    set stages [expr {int(round(($register_stages * $::stage_delay - [dict get $late $name]) / $::stage_delay))}]
    if {$stages > 0} {
      set buffer [[ord::get_db_block] findInst clkbuf_partition_$name]
      delay_chain [list [$buffer findITerm A]] $stages clkdelay_${name}_$pass
      incr added $stages
    }
    puts [format "Pass %d, partition %s: %+.1f ps against the registers, %d delay stages" $pass $name [dict get $late $name] $stages]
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
estimate_parasitics -placement
puts [format "Before repair: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [worst_slack -corner slow -min]]

# CLOCK ARRIVALS
# Partition clock pins against the top's own registers, whose spread the
# latency report gives. Each partition's insertion delay comes from the
# clock tree path arcs of its view.
report_clock_latency -include_internal_latency -digits 1
set registers [register_arrival]
foreach {iterm root} $::partition_clock_pins {
  set name [[$iterm getInst] getName]
  set arrival [pin_arrival $name/clk]
  set insertion [view_insertion [[[$iterm getInst] getMaster] getName]]
  puts [format "Clock pin %s/clk at %.1f ps, its registers %+.1f ps from the top's (mean %.1f ps)" \
    $name $arrival [expr {$arrival + $insertion - $registers}] $registers]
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
