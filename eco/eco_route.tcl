source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_netlist.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

proc read_list {path} {
  set channel [open $path]
  set names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
  close $channel
  return $names
}

proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set new_cells [dict create]
foreach name [read_list $::env(ECO_CELLS)] {
  dict set new_cells $name 1
}
remove_fillers

# HOLD BUFFERS
# The new flops' data comes from the return lane, a few gates behind the
# input buffers, and the flow's hold repair never saw them. Buffers go in
# ahead of each D pin until its hold slack, estimated from the placement,
# clears the flow's margin with 10 ps to spare.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + 10}]
set hold_count 0
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set data [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == D"]
  for {set added 0} {$added < 8} {incr added} {
    set slack [get_property [find_timing_paths -path_delay min -to $data] slack]
    puts "ECO: hold slack [format %.1f $slack] ps at [get_full_name $data]"
    if {$slack >= $hold_target} {
      break
    }
    incr hold_count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $data -buffer_name eco_b0_hold -net_name eco_b0_hold_net
    set buffer [[lindex [lmap iterm [[[$inst findITerm D] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    dict set new_cells [$buffer getName] 1
    estimate_parasitics -placement
  }
}

# PLACEMENT
# Only the new cells may move. Every other placed cell is locked around the
# legalizer and placed again after it.

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new cell that abuts an old one can take the old pins' access points, so
# each new cell keeps two sites free on both sides.
# Names go to get_cells one at a time, since a list of them doubles their escapes.
set_placement_padding -instances [lmap name [dict keys $new_cells] { get_cells $name }] -left 2 -right 2
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "new cell $name is [$inst getPlacementStatus]"
  }
}

# ROUTING
# Signal nets whose pins changed lose their wires, and the global router
# gives guides to every net without wires. Clock nets keep theirs: the clock
# pins of the new flops are taken off their leaves here and put back inside
# an incremental global route, so that the router only adds a branch to each
# leaf.
set rerouted 0
foreach name [read_list $::env(ECO_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [is_clock_net $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set clock_pins {}
foreach name [dict keys $new_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [is_clock_net $net] && [$iterm isInputSignal]} {
      lappend clock_pins $iterm $net
      $iterm disconnect
    }
  }
}
# Wire entries of every clock net, so that the log shows each clock net
# whose wires the router changed
proc clock_wires {block} {
  set entries [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set entries [$net getName] [[$net getWire] count]
    }
  }
  return $entries
}
set clock_before [clock_wires $block]
puts "ECO: [dict size $new_cells] new cells, $rerouted signal nets to route again, [expr {[llength $clock_pins] / 2}] clock pins to add"
source $::env(FASTROUTE_TCL)
source flow/common/global_route.tcl
pin_access

# Gcells that overflow are full of the base's own wires. The signal nets
# of twelve pins at most whose pins span them lose their wires as well, and
# the global router takes them again, for three rounds. Nets with more pins
# stay, because select lines and the test mode net, routed again, broke the
# slew limit. Overflow that is left after three rounds goes to the detailed
# router, and the log says so.
proc congested_boxes {report} {
  set boxes {}
  if {![file exists $report]} {
    return $boxes
  }
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $channel
  return $boxes
}

set units [$block getDbUnitsPerMicron]
for {set round 1} {1} {incr round} {
  set report $::env(REPORTS_DIR)/eco_congestion_grt$round.rpt
  file delete $report
  utl::teeStringBegin
  global_route -congestion_report_file $report -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
  set output [utl::teeStringEnd]

  # The report keeps the session's first markers, so the router's own total
  # decides.
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $output -> overflow]} {
    error "no congestion total in the global router's output"
  }
  if {$overflow == 0} {
    break
  }
  set boxes [congested_boxes $report]
  if {$round > 3} {
    puts "ECO: global routing leaves $overflow overflows in [llength $boxes] gcells to the detailed router, see $report"
    break
  }
  set crossing [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [is_clock_net $net]} {
      continue
    }
    set wire [$net getTermBBox]
    if {[$net getITermCount] > 12} {
      continue
    }
    foreach box $boxes {
      lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1
      if {[$wire xMin] <= $x1 && [$wire xMax] >= $x0 && [$wire yMin] <= $y1 && [$wire yMax] >= $y0} {
        dict set crossing [$net getName] $net
        break
      }
    }
  }
  puts "ECO: global route round $round overflows in [llength $boxes] gcells, [dict size $crossing] nets cross them"
  foreach net [dict values $crossing] {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -start_incremental
foreach {iterm net} $clock_pins {
  $iterm connect $net
}
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_nets field_wins*] -group_path_count 8 -format end -digits 1

set_thread_count $::env(NUM_CORES)

proc violation_nets {report} {
  set channel [open $report]
  set nets [dict create]
  foreach line [split [read $channel] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $channel
  return [dict keys $nets]
}

# Rounds of the router. A pin that loses its access point stops it
# (DRT-1231), also on a net that the change did not touch, and the nets of
# violations that outlast a round's iterations are stuck on the base's
# wires. Either way those signal nets lose their wires and the router takes
# them again. Clock leaves are never taken up, since a rerouted leaf broke
# the clock slew limit.
set drc $::env(REPORTS_DIR)/eco_route_drc.rpt
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc -droute_end_iter 24 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {$round > 2 || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> pin_inst pin_name]} {
      error $message
    }
    # The old wires around the pin block every access point, so the nets of
    # the cell and of its neighbours within 2 um go too.
    set box [[$block findInst $pin_inst] getBBox]
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    set stuck {}
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
          || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![is_clock_net $net]} {
          lappend stuck $net
        }
      }
    }
  } else {
    set stuck {}
    foreach name [violation_nets $drc] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && ![is_clock_net $net]} {
        lappend stuck $net
      }
    }
  }
  if {[llength $stuck] == 0 || $round > 2} {
    break
  }
  puts "ECO: round $round leaves [llength $stuck] nets in violations, routing them again"
  foreach net $stuck {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

# A database that still has violations is written for analysis under its
# own name, and the step fails.
if {[llength $stuck] > 0} {
  write_db $::env(RESULTS_DIR)/5_route_violations.odb
  error "ECO routing ends with violations on [llength $stuck] nets, see $drc"
}

set clock_after [clock_wires $block]
foreach name [lsort [dict keys $clock_after]] {
  if {![dict exists $clock_before $name] || [dict get $clock_before $name] != [dict get $clock_after $name]} {
    puts "ECO: clock net $name changed its wire"
  }
}

# ANTENNAS
# Diodes where the new wires break the rule, then the router again
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_antenna.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log
if {![design_is_routed]} {
  error "ECO leaves unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
