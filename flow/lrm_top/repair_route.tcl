source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_repair.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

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

# M8 guides move down to M7, as after the flow's global route (grt_post.tcl)
proc move_upper_guides {} {
  set tech [ord::get_db_tech]
  set upper [$tech findLayer M8]
  set lower [$tech findLayer M7]
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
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
  return $moved
}

# Only nets without wires keep guides. The routed database still holds the
# flow's guides of every net, and the detailed router's track assignment
# then laid new wires along all of them, beside the old ones (58,873
# vertical and 45,747 horizontal wires in the first run).
proc clear_routed_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
  }
  return $cleared
}

set channel [open $::env(REPAIR_NETS)]
set nets [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
puts "ECO: [llength $nets] nets to route again"

if {[llength $nets] > 0} {
  # GUIDES
  # The flow's layer settings, then a global route that gives guides to the
  # nets without wires.
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/repair_congestion.rpt -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
  puts "M8 guides moved to M7: [move_upper_guides]"
  puts "ECO: guides cleared on [clear_routed_guides] routed nets"
  source flow/lrm_top/drt_pre.tcl

  # DOUBLE-SPACING RULE OF THE ROUTED CLOCK NETS
  # The tree's clock nets were routed under a double-spacing rule, with
  # their pin segments tapered to the LEF's spacing. Read back from the
  # database, the router holds those tapers to the rule again and marks
  # them against the supply rails on M1 and M2 (631 of the 684 markers of
  # the release build's repair route, run release_1_1), and every pass then
  # visits all their regions. Sign-off holds every net to the LEF's spacing.
  # The rule is taken off the routed clock nets, whose wires stay as they
  # are, so that the router's markers are the change's own.
  set ruled 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  puts "ECO: double-spacing rule taken off $ruled routed clock nets"

  # DETAILED ROUTING
  # The router's own passes take the change's violations, with the nets
  # around each marker, until none is left. After the first pass, a pass
  # visits only the regions that hold markers.
  #
  # A pin that loses its access point stops the router (DRT-1231), also on a
  # net that the change did not touch. The signal nets of that pin's cell
  # then lose their wires, and the route runs again. Taking every net of the
  # cells within 2 um instead routed 880 nets again at the broadcast
  # registers, and left 27 violations (run top_repair_route_c).
  #
  # Markers that the passes leave are taken once more with the wires of all
  # their nets removed, clock nets among them: a delay cell put in beside
  # u_clock_control.hub_cg_en stood in a clock leaf's M2 wire, and that
  # short stood through 17 passes while the leaf kept its wire (run
  # top_repair_route_d).
  set drc $::env(REPORTS_DIR)/repair_route_drc.rpt
  proc new_guides {round} {
    source $::env(FASTROUTE_TCL)
    global_route -congestion_report_file $::env(REPORTS_DIR)/repair_congestion_$round.rpt -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
    move_upper_guides
    clear_routed_guides
    source flow/lrm_top/drt_pre.tcl
  }
  proc take_again {nets label} {
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: $label, [llength $nets] nets routed again"
  }
  proc marker_count {drc} {
    set markers 0
    if {[file exists $drc]} {
      set channel [open $drc]
      foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
          incr markers
        }
      }
      close $channel
    }
    return $markers
  }
  set round 1
  set access_retries 0
  set marker_retries 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter 20 -verbose 1} message]
    set output [utl::teeStringEnd]
    incr round
    if {$failed} {
      if {$access_retries >= 2 || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> pin_inst pin_name]} {
        error $message
      }
      incr access_retries
      set cell [$block findInst $pin_inst]
      if {$cell eq "NULL"} {
        set cell [$block findInst [string map {\\ {}} $pin_inst]]
      }
      if {$cell eq "NULL"} {
        error "DRT-1231 names $pin_inst, which the database does not hold"
      }
      set stuck {}
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![is_clock_net $net] && [lsearch -exact $stuck $net] < 0} {
          lappend stuck $net
        }
      }
      take_again $stuck "pin $pin_inst/$pin_name without access, the signal nets of its cell"
      new_guides $round
      continue
    }
    set markers [marker_count $drc]
    puts "ECO: $markers router markers after route $round"
    if {$markers == 0} {
      break
    }
    if {$marker_retries >= 1} {
      error "$markers router markers left after route $round ([file tail $drc])"
    }
    incr marker_retries
    set stuck {}
    set channel [open $drc]
    foreach line [split [read $channel] "\n"] {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $stuck $net] < 0} {
          lappend stuck $net
        }
      }
    }
    close $channel
    take_again $stuck "$markers markers left"
    new_guides $round
  }

  # ANTENNAS
  if {[repair_antennas]} {
    set drc $::env(REPORTS_DIR)/repair_route_drc_antenna.rpt
    detailed_route -output_drc $drc -droute_end_iter 10 -verbose 1
    set markers [marker_count $drc]
    puts "ECO: $markers router markers after the antenna route"
    if {$markers > 0} {
      error "$markers router markers left after the antenna route ([file tail $drc])"
    }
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

# SHORTS
# The router's own check runs over the whole finished database and stops
# the stage on any short, whichever step drew it. Its other rules read 206
# markers on the finished top of run release_1_2, whose route reported
# none and which sign-off's DRC passed, so those are counted and left to
# sign-off.
source flow/lrm_top/drt_pre.tcl
set check $::env(REPORTS_DIR)/repair_route_check.rpt
drt::check_drc -output_file $check
set shorts 0
set others 0
set channel [open $check]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*Short*" $line]} {
    incr shorts
  } elseif {[string match "violation type:*" $line]} {
    incr others
  }
}
close $channel
puts "ECO: $shorts shorts and $others other markers in the check of the finished database"
if {$shorts > 0} {
  error "$shorts shorts in the finished database ([file tail $check])"
}

write_db $::env(RESULTS_DIR)/5_5_repair.odb
