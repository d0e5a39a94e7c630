source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set block [ord::get_db_block]

# EXTRACTED TIMING
# The flow's own extraction of the routed change (eco_extract.tcl), read
# for each corner, against the sign-off constraints. The flow-only merge
# margin was kept in the base for this change, so it is not applied here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
set ::clock_tree_built 1
read_sdc flow/lrm_bank/func.sdc

set setup_margin 5.0
set hold_floor 5.0

proc path_slack {delay} {
  set path [find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $path] == 0} {
    return 0.0
  }
  return [get_property [lindex $path 0] slack]
}
proc report_slack {label} {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $label [path_slack max] [path_slack min]]
}
proc timer_cell {inst} {
  get_cells [string map {[ \\[ ] \\]} [$inst getName]]
}
proc output_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [timer_cell $inst] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}
report_slack "Routed"

# Cells on the paths under the margin that run through a cell of the
# change, and on any failing path, with the clock tree, the registers and
# the macros left out. A base path can fail without a new cell on it, where
# the change loaded or rerouted one of its nets. Several paths are read for
# each endpoint, because a 128:1 read reaches the join from many registers.
proc failing_cells {margin} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 20 -slack_max $margin] {
    set on_path {}
    set changed [expr {[get_property $path slack] < 0}]
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL"} {
        continue
      }
      set inst [$pin getInst]
      if {[string match eco_b0_* [$inst getName]]} {
        set changed 1
      }
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF|ICG)} [$master getName]] || [$master isBlock] || [string match clk* [$inst getName]]} {
        continue
      }
      lappend on_path $inst
    }
    if {$changed} {
      foreach inst $on_path {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

# SETUP BY VT
# Cells of the change's failing paths go to SLVT, as in the base's repair
# stage. A Vt swap keeps the footprint, the pins and every wire, so the
# extraction stays exact and nothing is routed again. A cell whose output
# has less than 5 ps of hold slack at the fast corner keeps its Vt. The
# swaps run inside an incremental global route, because a swap outside one
# crashes in the router's callback, and the incremental route is never
# closed, since closing it takes the wires off every net that it saw change.
global_route -start_incremental
set swapped {}
for {set round 1} {$round <= 12} {incr round} {
  set count 0
  foreach inst [failing_cells $setup_margin] {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
      continue
    }
    set cell [get_lib_cells -quiet */$faster]
    if {[llength $cell] == 0 || [output_hold $inst] < $hold_floor} {
      continue
    }
    replace_cell [timer_cell $inst] [lindex $cell 0]
    lappend swapped [$inst getName] $master
    incr count
  }
  report_slack "Vt round $round, $count cells"
  if {$count == 0} {
    break
  }
}

set listing [open $::env(REPORTS_DIR)/eco_swapped.txt w]
foreach {name master} $swapped {
  puts $listing "$name $master"
}
close $listing
puts "ECO: [expr {[llength $swapped] / 2}] cells to SLVT"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
