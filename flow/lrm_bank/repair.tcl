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
# worse after the clock leaves were routed again. Sizing, which needs new
# wires, takes only what still fails.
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

# CLOCK LEAVES
# Leaf nets take the signal layers, and a gated entry's leaf can run 100 um
# on M2 and M3 round a memory to its farthest registers, whose clock slew
# then reads over 60 ps at the typical corner. Registers over 57 ps at the
# slow corner, where the flow's extraction reads 2 to 3 ps above sign-off's,
# get a buffer of their own beside them, fed from the leaf. The leaf and the
# buffer's net are routed again. Each such register is clocked about 15 ps
# later, so a port register at 56 ps stays on its leaf: split, it took the
# port skew from 27 to 47 ps.
set split_buffers {}
set split_nets {}
set far_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 57.0} {
    set db_pin [sta::sta_to_db_pin $pin]
    dict lappend far_pins [[$db_pin getNet] getName] $pin
  }
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
dict for {name pins} $far_pins {
  set leaf [$block findNet $name]
  set x 0
  set y 0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -buffer_name clock_split -net_name clock_split_net
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      dict set existing [$inst getName] 1
      $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
      $inst setPlacementStatus PLACED
      lappend split_buffers [$inst getName]
      set output [[$inst findITerm Y] getNet]
      $output setSigType CLOCK
      lappend split_nets [$output getName]
    }
  }
  if {[$leaf getWire] ne "NULL"} {
    odb::dbWire_destroy [$leaf getWire]
  }
  lappend split_nets $name
}
puts "ECO: [llength $split_buffers] clock buffers for [dict size $far_pins] leaves"

# SLEW
# Design repair on the extracted block takes the pins over the slew limit.
# Its new and resized cells move, and their nets are routed again.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 5 -cap_margin 5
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

# The timer's cell of a database instance. Brackets in the name are
# escaped, since get_cells reads a pattern.
proc timer_cell {inst} {
  get_cells [string map {[ \\[ ] \\]} [$inst getName]]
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
for {set round 1} {$round <= 20} {incr round} {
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

# SETUP BY SIZE
# Cells of paths that still fail, whose output carries the largest delay on
# the path, take the next larger drive of their function. Their nets are
# routed again in the next step.
proc larger_cell {master} {
  if {![regexp {^(.*x)(\d+(?:p\d+)?)(f?)_ASAP7_75t_(L|R|SL)$} $master -> stem drive suffix vt]} {
    return {}
  }
  set current [string map {p .} $drive]
  set best {}
  set best_drive 1e9
  foreach cell [get_lib_cells */${stem}*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $stem](\\d+(?:p\\d+)?)${suffix}_ASAP7_75t_$vt\$" $name -> other]} {
      continue
    }
    if {[string match *p* $other] || [string match *x1p* $name]} {
      continue
    }
    set value [string map {p .} $other]
    if {$value > $current && $value < $best_drive} {
      set best $cell
      set best_drive $value
    }
  }
  return $best
}
set resized {}
for {set round 1} {$round <= 4 && [path_slack max] < 0} {incr round} {
  set count 0
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set worst_inst NULL
    set worst_delay 0
    set previous 0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL"} {
        continue
      }
      set inst [$pin getInst]
      if {[$pin isOutputSignal] && ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
          && ![[$inst getMaster] isBlock] && ![string match clk* [$inst getName]] && $arrival - $previous > $worst_delay
          && [llength [larger_cell [[$inst getMaster] getName]]] > 0} {
        set worst_inst $inst
        set worst_delay [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
    if {$worst_inst eq "NULL" || [dict exists $seen [$worst_inst getName]]} {
      continue
    }
    dict set seen [$worst_inst getName] 1
    set master [[$worst_inst getMaster] getName]
    replace_cell [timer_cell $worst_inst] [larger_cell $master]
    lappend resized [$worst_inst getName] $master
    incr count
  }
  report_slack "Size round $round, $count cells"
  if {$count == 0} {
    break
  }
}
puts "ECO: [expr {[llength $resized] / 2}] cells to a larger drive"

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
# Only resized and new cells move. Every other cell is locked around the
# legalizer.
set moving [dict create]
foreach {name master} $resized {
  dict set moving $name 1
}
foreach inst [$block getInsts] {
  if {[string match repair_hold* [$inst getName]]} {
    dict set moving [$inst getName] 1
  }
}
foreach name [concat $split_buffers $slew_cells] {
  dict set moving $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO ROUTE AGAIN
# The signal nets of resized and new cells lose their wires. The routing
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
foreach name $split_nets {
  puts $nets $name
}
close $nets
puts "ECO: [dict size $moving] cells moved or new, $rerouted nets and [llength $split_nets] clock nets to route again"

write_db $::env(RESULTS_DIR)/5_4_repair.odb
