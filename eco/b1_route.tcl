source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_1_connect.odb
set block [ord::get_db_block]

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

proc signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![is_clock_net $net]}
}

proc violation_nets {report} {
  set found [dict create]
  if {![file exists $report]} {
    return {}
  }
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set found $name 1
    }
  }
  close $channel
  return [dict keys $found]
}

proc antenna_nets {report} {
  set found {}
  if {![file exists $report]} {
    return {}
  }
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      lappend found $name
    }
  }
  close $channel
  return [lsort -unique $found]
}

set channel [open $::env(B1_NETS)]
set changed [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "B1: net $name is missing or still has its wires"
  }
}
puts "B1: [llength $changed] nets to route"

# GUIDES
# A plain global route after the flow's layer settings takes only the nets
# without wires and gives them guides.
source $::env(FASTROUTE_TCL)
source flow/common/global_route.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/b1_congestion.rpt -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)

# DETAILED ROUTING
# A pin that loses its access point stops the router (DRT-1231), also on a
# net that the change did not touch, and the nets of violations that outlast
# a round are held up by old wires. Either way those signal nets lose their
# wires and the router takes them again in the next round. Clock nets keep
# their wires. No cell moves, so an access point is lost only to wires.
set_thread_count $::env(NUM_CORES)
set drc $::env(REPORTS_DIR)/b1_route_drc.rpt
set taken_up {}
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc -droute_end_iter 10 -verbose 1} message]
  set output [utl::teeStringEnd]
  set stuck {}
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $output]
    if {$round > 4 || [llength $pins] == 0} {
      error $message
    }
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    foreach {- pin_inst} $pins {
      set box [[$block findInst $pin_inst] getBBox]
      foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
            || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[signal_net [$iterm getNet]]} {
            lappend stuck [$iterm getNet]
          }
        }
      }
    }
    puts "B1: round $round stops on the access of [expr {[llength $pins] / 2}] pins: [lmap {- name} $pins { set name }]"
  } else {
    foreach name [violation_nets $drc] {
      set net [$block findNet $name]
      if {[signal_net $net]} {
        lappend stuck $net
      }
    }
  }
  set stuck [lsort -unique $stuck]
  if {[llength $stuck] == 0 || $round > 4} {
    break
  }
  puts "B1: round $round leaves [llength $stuck] nets to route again: [lmap net $stuck { $net getName }]"
  foreach net $stuck {
    lappend taken_up [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/b1_congestion_$round.rpt -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
}
if {[llength $stuck] > 0} {
  write_db $::env(RESULTS_DIR)/5_route_violations.odb
  error "B1: routing ends with violations on [llength $stuck] nets, see $drc"
}

# ANTENNAS
# A violation is repaired by layer only: its nets lose their wires, and the
# global router moves the long stretch up a layer with a jumper. No diode
# goes in, since the change adds no cell.
set antenna_report $::env(REPORTS_DIR)/b1_antenna.log
proc antenna_count {report} {
  utl::teeStringBegin
  check_antennas -report_file $report
  set output [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $output -> count]} {
    error "B1: no count of antenna violations in the checker's output"
  }
  return $count
}
for {set round 1} {[antenna_count $antenna_report] > 0} {incr round} {
  set failing [antenna_nets $antenna_report]
  if {$round > 3 || [llength $failing] == 0} {
    error "B1: antenna violations remain, see $antenna_report"
  }
  puts "B1: antenna round $round on [llength $failing] nets: $failing"
  foreach name $failing {
    set net [$block findNet $name]
    lappend taken_up $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/b1_congestion_antenna_$round.rpt -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS_DIR)/b1_route_drc_antenna_$round.rpt -droute_end_iter 10 -verbose 1
}
if {![design_is_routed]} {
  error "B1: unrouted nets remain"
}

set others {}
foreach name [lsort -unique $taken_up] {
  if {$name ni $changed} {
    lappend others $name
  }
}
set listing [open $::env(REPORTS_DIR)/b1_taken_up.txt w]
puts $listing [join $others "\n"]
close $listing
puts "B1: [llength $others] nets that the change did not touch were routed again"

write_db $::env(RESULTS_DIR)/5_route.odb
