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

# PLACEMENT
# Only the new cells may move. Every other placed cell is locked around the
# legalizer and placed again after it.
set new_cells [dict create]
foreach name [read_list $::env(ECO_CELLS)] {
  dict set new_cells $name 1
}
remove_fillers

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
# Nets whose pins changed lose their wires. The whole design is routed
# globally again, with the flow's layer settings, so that the detailed router
# has guides for them; nets that keep their wires keep them.
set rerouted 0
foreach name [read_list $::env(ECO_NETS)] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $new_cells] new cells, $rerouted nets to route again"
source $::env(FASTROUTE_TCL)
source flow/common/global_route.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_nets field_wins*] -group_path_count 8 -format end -digits 1

set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]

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
# wires. Either way those nets lose their wires, clock leaves too, and the
# router takes them again.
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
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend stuck $net
        }
      }
    }
  } else {
    set stuck {}
    foreach name [violation_nets $drc] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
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
