source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_repair.odb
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

set channel [open $::env(REPAIR_NETS)]
set nets [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
puts "ECO: [llength $nets] nets to route again"

if {[llength $nets] > 0} {
  # GUIDES
  # A plain global route after the flow's layer settings takes only the nets
  # without wires and gives them guides.
  source $::env(FASTROUTE_TCL)
  source flow/common/global_route.tcl
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/repair_congestion.rpt -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)

  # DETAILED ROUTING
  # A pin that loses its access point stops the router (DRT-1231), also on a
  # net that the change did not touch, and the nets of violations that
  # outlast a round are held up by old wires. Either way those signal nets
  # lose their wires and the router takes them again.
  # Clock nets keep their wires. A pass takes about 3 minutes however few
  # nets change, and in the first run 43 violations stood from the fourth
  # pass on, so a round ends after ten passes. A round that fails and
  # reaches REPAIR_ROUTE_FULL_ROUND routes every signal net again with the
  # router's whole schedule, as the base route did, together with the nets
  # of this change, clock nets among them. On the bank with spares the leaf
  # stage stopped at DRT-1231 next to a cluster of clock gates, and rounds
  # round those pins stood at 1,021 violations, also after a full route once
  # the leaves had wires of their own there. The leaf stage comes before the
  # repair stage and routes everything after its first round. A repair
  # stage does so only after three, since a full route after its swaps read
  # -15.3 ps at SS on the hub, where the rounds round the pins had kept the
  # repaired wires. Up to six rounds are run.
  set full_round [expr {[info exists ::env(REPAIR_ROUTE_FULL_ROUND)] ? $::env(REPAIR_ROUTE_FULL_ROUND) : 3}]
  set_thread_count $::env(NUM_CORES)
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

  set drc $::env(REPORTS_DIR)/repair_route_drc.rpt
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set passes [expr {$round <= $full_round ? 10 : 64}]
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter $passes -verbose 1} message]
    set output [utl::teeStringEnd]
    set stuck {}
    if {$failed} {
      if {$round > 5 || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> pin_inst pin_name]} {
        error $message
      }
      set box [[$block findInst $pin_inst] getBBox]
      set reach [expr {2 * [$block getDbUnitsPerMicron]}]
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
      foreach name [violation_nets $drc] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![is_clock_net $net]} {
          lappend stuck $net
        }
      }
    }
    if {[llength $stuck] == 0 || $round > 5} {
      break
    }
    if {$round == $full_round} {
      set stuck {}
      foreach net [$block getNets] {
        set own [expr {[$net getName] in $nets}]
        if {![$net isSpecial] && ($own || ([$net getSigType] eq "SIGNAL" && ![is_clock_net $net]))} {
          lappend stuck $net
        }
      }
    }
    puts "ECO: round $round leaves [llength $stuck] nets to route again"
    foreach net $stuck {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/repair_congestion_$round.rpt -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  if {[llength $stuck] > 0} {
    write_db $::env(RESULTS_DIR)/5_route_violations.odb
    error "repair routing ends with violations on [llength $stuck] nets, see $drc"
  }

  # ANTENNAS
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/repair_route_drc_antenna.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/repair_antenna.log
}
if {![design_is_routed]} {
  error "repair leaves unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(REPAIR_SDC) $::env(RESULTS_DIR)/5_route.sdc
