source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_ODB)
set block [ord::get_db_block]

# EXTRACTED TIMING
# The flow's own extraction, read once for each corner ahead of the
# constraints, as in the flow's timing reports.
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)

# The B0 tie term also reaches the injection's armed flag through the
# result write, which the flow's merge margin leaves out. The stage holds
# that endpoint to the same margin on the routed base.
set_max_delay [expr {[get_property [get_clocks clk] period] - 60}] -to [get_pins inj_armed*/D]

# The flow bounds test_mode to one cycle from the mean clock arrival so that
# design repair buffers its net. Every gate's test enable is clocked 80 to
# 370 ps ahead of that arrival, and in the routed bank 95 of those bounds
# miss by up to 45 ps on a pin that sign-off holds constant. Here the gates
# get 1400 ps, so that the repair leaves them alone.
set_max_delay 1400 -from [get_ports test_mode] -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]

# Vt swaps work to 5 ps of setup slack. Sign-off extracts afresh and counts
# the port budgets from its own mean clock arrival, and it read the record
# output rec_data[317] at -0.14 ps where the flow read +0.6 ps. The routing
# of this stage also moves neighbouring wires, and a gate enable read 4.6 ps
# worse after the clock leaves were routed again.
set setup_margin 5.0

# Worst slack from the worst path itself. After a cell swap, worst_slack
# read -1360 ps where no path was below -33 ps.
proc path_slack {delay} {
  set path [find_timing_paths -path_delay $delay -group_path_count 1]
  if {[llength $path] == 0} {
    return 0.0
  }
  return [get_property [lindex $path 0] slack]
}
proc failing_count {} {
  llength [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $::setup_margin]
}
proc report_slack {label} {
  puts [format "%s: setup %.1f ps (%d ends under the margin), hold %.1f ps, %d slew pins over" \
    $label [path_slack max] [failing_count] [path_slack min] [sta::max_slew_violation_count]]
}
report_slack "Routed"

# The timer's cell of a database instance. Brackets in the name are
# escaped, since get_cells reads a pattern.
proc timer_cell {inst} {
  get_cells [string map {[ \\[ ] \\]} [$inst getName]]
}

# SLEW
# The drivers of pins over the slew limit change to SLVT first, which keeps
# every wire. Design repair on the extracted block takes what is left, and
# its new and resized cells move and have their nets routed again.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_drivers [dict create]
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] == 0} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    dict set slew_drivers [$inst getName] $inst
  }
}
set slew_swaps 0
foreach inst [dict values $slew_drivers] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster] && [llength [get_lib_cells -quiet */$faster]] > 0} {
    replace_cell [timer_cell $inst] [lindex [get_lib_cells */$faster] 0]
    incr slew_swaps
  }
}
report_slack "Slew drivers to SLVT, $slew_swaps cells"
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 0 -cap_margin 0
set slew_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend slew_cells $name
  }
}
report_slack "Slew repair, [llength $slew_cells] cells"

# Cells on the data paths of the endpoints under the margin, worst first,
# with the clock tree and the registers left out
proc failing_cells {} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $::setup_margin] {
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL"} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG)} $master] || [[$inst getMaster] isBlock] || [string match clk* [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}


# Hold slack at the fast corner through a cell's output
proc output_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [timer_cell $inst] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

# SETUP BY VT
# The cells of the failing paths change to SLVT. A Vt swap keeps the
# footprint, the pins and every wire, so the extraction stays exact and
# nothing is routed again. A cell whose output has less than 10 ps of hold
# slack at the fast corner keeps its Vt. The swaps run inside an incremental
# global route, because a swap outside one crashes in the router's callback,
# and the incremental route is never closed, since closing it takes the
# wires off every net that it saw change.
remove_fillers
global_route -start_incremental
set swapped {}
for {set round 1} {$round <= 40} {incr round} {
  set count 0
  foreach inst [failing_cells] {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
      continue
    }
    set cell [get_lib_cells -quiet */$faster]
    if {[llength $cell] == 0 || [output_hold $inst] < 10} {
      continue
    }
    replace_cell [timer_cell $inst] [lindex $cell 0]
    lappend swapped [$inst getName] $master
    incr count
  }
  report_slack "Vt round $round, $count cells"
  if {$count == 0 || [path_slack max] >= $setup_margin} {
    break
  }
}
puts "ECO: [expr {[llength $swapped] / 2}] cells to SLVT"

# No cell changes drive here. The block is full around the merge logic, and
# the nets of 27 resized cells, routed again in a session of their own,
# came back up to two and a half times as long: the stage's estimate of
# -15.4 ps read -93.4 ps in func.sdc once extracted.

# HOLD
# Only where the fast corner misses after the swaps, a buffer goes in ahead
# of the endpoint.
set hold_buffers 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_property $path endpoint]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $endpoint -buffer_name repair_hold -net_name repair_hold_net
  incr hold_buffers
}
report_slack "Repaired"
puts "ECO: $hold_buffers hold buffers"

# LEGALIZE
# Only the resized and new cells of the slew and hold steps move. Every
# other cell is locked around the legalizer.
set moving [dict create]
foreach inst [$block getInsts] {
  if {[string match repair_hold* [$inst getName]]} {
    dict set moving [$inst getName] 1
  }
}
foreach name $slew_cells {
  dict set moving $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# A new or moved cell that abuts a scan flop can take the access to its SE
# or SI pin, and the router then stops on that pin (DRT-1231) in whatever
# region it rips up. Moving cells keep a site free on each side.
set padded {}
foreach name [dict keys $moving] {
  lappend padded [timer_cell [$block findInst $name]]
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO ROUTE AGAIN
# The signal nets of those cells lose their wires. The routing
# step takes them in a session of its own.
set nets [open $::env(REPAIR_NETS) w]
set rerouted 0
foreach name [dict keys $moving] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    puts $nets [$net getName]
  }
}
close $nets
puts "ECO: [dict size $moving] cells moved or new, $rerouted nets to route again"

write_db $::env(RESULTS_DIR)/5_4_repair.odb
