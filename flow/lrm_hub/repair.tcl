source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_ODB)
set block [ord::get_db_block]

# EXTRACTED TIMING
# The flow's own extraction of the routed hub, read once for each corner
# against the sign-off constraints.
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
read_sdc flow/lrm_hub/func.sdc

# Sign-off extracts afresh and chooses the mean register again, and it read
# the return input arrive_data[29] 1.9 ps worse than the flow's extraction
# (hub_accept_d), so the repair works to 5 ps of setup slack.
set setup_margin 5.0

# The timer's cell of a database instance. The tree's buffers carry
# escaped brackets in the database and plain ones in the timer, so the
# backslashes go and brackets match any character, and the match is checked
# against the database.
proc timer_cell {inst} {
  set pattern [string map {\\ {} [ ? ] ?} [$inst getName]]
  foreach cell [get_cells -quiet $pattern] {
    if {[sta::sta_to_db_inst $cell] eq $inst} {
      return $cell
    }
  }
  error "no timer cell for [$inst getName]"
}

proc path_slack {{delay max}} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_slack {label} {
  set count [llength [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $::setup_margin]]
  puts [format "%s: setup %.1f ps (%d ends under the margin), hold %.1f ps" $label [path_slack] $count [path_slack min]]
}

# Cells that may change: no register, clock gate or clock tree cell
proc is_clock_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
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
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [is_clock_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# Cells on the data paths of the endpoints under the margin. The path ends
# are read out before any other timer query, since they do not outlive one.
proc failing_cells {} {
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $::setup_margin] {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  set cells [dict create]
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      continue
    }
    set inst [$db_pin getInst]
    if {[is_logic $inst]} {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

proc output_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [timer_cell $inst] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

proc faster_cell {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
    return {}
  }
  return [lindex [get_lib_cells -quiet */$faster] 0]
}

report_slack "Routed"

# SLEW
# Sign-off extracts afresh: in so_hub_spares it read two select inputs on a
# repair buffer's 148 um net 0.6 ps over the 320 ps limit at SS, where design
# repair at placement had kept a fifth in hand. Here every pin over 95% of
# the limit by the flow's own extraction has its driver taken to SLVT, which
# keeps every wire, and a driver still over to its next larger drive, which
# moves it and routes its nets again. Clock tree cells, registers and clock
# gates are not touched.
set slew_limit 320.0
set slew_target [expr {0.95 * $slew_limit}]
set_max_transition $slew_target [current_design]
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] == 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set db_pin [sta::sta_to_db_pin $driver]
      if {$db_pin ne "NULL" && [is_logic [$db_pin getInst]]} {
        dict set drivers [[$db_pin getInst] getName] [$db_pin getInst]
      }
    }
  }
  return [dict values $drivers]
}

# SETUP BY VT
# The cells of failing paths change to SLVT, except where their output has
# less than 10 ps of hold slack at the fast corner. The swaps run inside an
# incremental global route, since a swap outside one crashes in the
# router's callback, and that route is never closed, since closing it takes
# the wires off every net that it saw change.
remove_fillers
global_route -start_incremental
set slew_vt 0
foreach inst [slew_drivers] {
  set cell [faster_cell [[$inst getMaster] getName]]
  if {$cell ne {}} {
    replace_cell [timer_cell $inst] $cell
    incr slew_vt
  }
}
puts "ECO: $slew_vt slew drivers to SLVT, [sta::max_slew_violation_count] pins over [format %.0f $slew_target] ps left"
set swapped 0
for {set round 1} {$round <= 20} {incr round} {
  set count 0
  foreach inst [failing_cells] {
    set cell [faster_cell [[$inst getMaster] getName]]
    if {$cell eq {} || [output_hold $inst] < 10} {
      continue
    }
    replace_cell [timer_cell $inst] $cell
    incr count
  }
  incr swapped $count
  report_slack "Vt round $round, $count cells"
  if {$count == 0 || [path_slack] >= $setup_margin} {
    break
  }
}
puts "ECO: $swapped cells to SLVT for setup"

# LATE CLOCK GATES
# The port budgets count from the mean clock arrival, so a port register
# clocked well after it spends its output budget on its clock. The gates and
# buffers on the clock path of each register that launches a failing path
# are tried at SLVT, which keeps every wire, and the one trial that raises
# the worst setup slack most while hold at the fast corner stays at 2 ps or
# more is kept, a round at a time. In hub_accept_d lane 0's gate, an ICGx1
# at RVT, took 103 ps and clocked the lane's registers 42 ps after the mean.
proc clock_path_cells {register} {
  set cells {}
  set inst $register
  while {1} {
    set next NULL
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isInputSignal] && [$mterm getSigType] eq "CLOCK" || ([$iterm isInputSignal] && [$mterm getName] eq "A")} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            set next [$driver getInst]
          }
        }
      }
    }
    if {$next eq "NULL" || [lsearch -exact $cells $next] >= 0} {
      break
    }
    lappend cells $next
    set inst $next
  }
  return $cells
}

set hold_floor 2.0
set clock_swaps {}
for {set round 1} {$round <= 6} {incr round} {
  set before [path_slack]
  if {$before >= $setup_margin} {
    break
  }
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend starts [get_property $path startpoint]
  }
  set candidates [dict create]
  foreach start $starts {
    set db_pin [sta::sta_to_db_pin $start]
    if {$db_pin eq "NULL" || ![[[$db_pin getInst] getMaster] isSequential]} {
      continue
    }
    foreach inst [clock_path_cells [$db_pin getInst]] {
      if {[llength [faster_cell [[$inst getMaster] getName]]] > 0} {
        dict set candidates [$inst getName] $inst
      }
    }
  }
  set best_inst NULL
  set best_slack $before
  dict for {name inst} $candidates {
    set master [[$inst getMaster] getName]
    replace_cell [timer_cell $inst] [faster_cell $master]
    set slack [path_slack]
    set hold [path_slack min]
    replace_cell [timer_cell $inst] [lindex [get_lib_cells */$master] 0]
    if {$slack > $best_slack + 0.1 && $hold >= $hold_floor} {
      set best_inst $inst
      set best_slack $slack
    }
  }
  if {$best_inst eq "NULL"} {
    report_slack "Clock round $round, no trial of [dict size $candidates] cells gains"
    break
  }
  replace_cell [timer_cell $best_inst] [faster_cell [[$best_inst getMaster] getName]]
  lappend clock_swaps [$best_inst getName]
  report_slack "Clock round $round, [$best_inst getName] to [[$best_inst getMaster] getName]"
}
puts "ECO: [llength $clock_swaps] clock path cells to SLVT for setup"

# SETUP BY SIZE
# Each logic cell of the paths that still miss is tried at the next larger
# drive of its function and Vt, and the one trial that raises the worst
# slack most is kept, a round at a time. A larger cell also loads its
# driver, so on the routed hub the cell with the largest delay read worse
# (hub_accept_d). The nets of kept cells are routed again and come out
# longer than the old ones: in hub_accept_d an INVx2 taken to INVx3 read
# 1.0 ps better here and 5.5 ps worse routed, so a trial must gain 3 ps.
proc larger_cell {master} {
  if {![regexp {^(.*x)(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> stem drive suffix vt]} {
    return {}
  }
  set best {}
  set best_drive 1e9
  foreach cell [get_lib_cells */${stem}*_ASAP7_75t_$vt] {
    if {![regexp "^[string map {. \\.} $stem](\\d+)${suffix}_ASAP7_75t_$vt\$" [get_name $cell] -> other]} {
      continue
    }
    if {$other > $drive && $other < $best_drive} {
      set best $cell
      set best_drive $other
    }
  }
  return $best
}

set resized [dict create]
for {set round 1} {$round <= 10} {incr round} {
  set before [path_slack]
  if {$before >= $setup_margin} {
    break
  }
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  set candidates [dict create]
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && [$db_pin isOutputSignal] && [is_logic [$db_pin getInst]]} {
      set inst [$db_pin getInst]
      if {[llength [larger_cell [[$inst getMaster] getName]]] > 0} {
        dict set candidates [$inst getName] $inst
      }
    }
  }
  set best_inst NULL
  set best_slack $before
  dict for {name inst} $candidates {
    set master [[$inst getMaster] getName]
    replace_cell [timer_cell $inst] [larger_cell $master]
    set slack [path_slack]
    replace_cell [timer_cell $inst] [lindex [get_lib_cells */$master] 0]
    if {$slack > $best_slack + 3.0} {
      set best_inst $inst
      set best_slack $slack
    }
  }
  if {$best_inst eq "NULL"} {
    report_slack "Size round $round, no trial of [dict size $candidates] cells gains"
    break
  }
  replace_cell [timer_cell $best_inst] [larger_cell [[$best_inst getMaster] getName]]
  dict set resized [$best_inst getName] 1
  report_slack "Size round $round, [$best_inst getName] to [[$best_inst getMaster] getName]"
}
puts "ECO: [dict size $resized] cells to a larger drive for setup"
set slew_sized 0
for {set round 1} {$round <= 3} {incr round} {
  set count 0
  foreach inst [slew_drivers] {
    set cell [larger_cell [[$inst getMaster] getName]]
    if {$cell ne {}} {
      replace_cell [timer_cell $inst] $cell
      dict set resized [$inst getName] 1
      incr count
    }
  }
  incr slew_sized $count
  if {$count == 0} {
    break
  }
}
puts "ECO: $slew_sized slew drivers to a larger drive, [sta::max_slew_violation_count] pins over [format %.0f $slew_target] ps left"

# HOLD
# The tree's own hold repair works at placement. On the routed hub of the
# release build with the mended credit RTL, the root gate drove its 32 fF
# branch with a 258 ps slew at SS, so the buffers' entries were clocked
# 109 ps after the return registers that feed them and 43 of them missed
# hold by up to 14.8 ps at SS, and one lane's scan input by 1.6 ps at FF.
# Each register pin under the hold margin at any corner takes a BUFx2 in
# front of it, placed on its register for the legalizer, where its setup
# slack keeps the buffer's delay (30 ps at SS) above the setup margin.
set hold_margin 3.0
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend ends [get_property $path endpoint]
  }
  set count 0
  foreach pin $ends {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [get_property $pin slack_max] < $setup_margin + 40.0} {
      continue
    }
    set net [$db_pin getNet]
    set name hold_buffer_[incr hold_buffers]
    set buffer [odb::dbInst_create $block $hold_master $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    $db_pin disconnect
    $db_pin connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set location [[$db_pin getInst] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    dict set resized $name 1
    incr count
  }
  report_slack "Hold round $round, $count buffers"
  if {$count == 0 || [path_slack min] >= $hold_margin} {
    break
  }
}
global_connect
puts "ECO: $hold_buffers hold buffers"
report_slack "Repaired"
set left {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max $setup_margin] {
  lappend left [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
foreach {slack endpoint} $left {
  puts [format "Left: %.1f ps at %s" $slack $endpoint]
}

# LEGALIZE
# Only resized cells move, every other cell is locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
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
# The signal nets of resized cells lose their wires, clock nets keep theirs.
# The routing step takes them in a session of its own.
set names [dict create]
foreach name [dict keys $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![is_clock_net $net]} {
      dict set names [$net getName] 1
    }
  }
}

# The router's check over the whole hub with every routing layer. On the
# routed hub of the release build it found an M4 wire end of one signal net
# too close to the VDD stripe at the top edge, which the router's own passes
# had not marked. Signal nets that share a marker with a supply net are
# routed again.
set die [$block getDieArea]
set routing_layer [$block getMaxRoutingLayer]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  -output_file $::env(REPORTS_DIR)/repair_supply_check.rpt -marker_name supply_check
$block setMaxRoutingLayer $routing_layer
set channel [open $::env(REPORTS_DIR)/repair_supply_check.rpt]
set supply_nets 0
foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $channel]] {
  set found [regexp -all -inline {net:(\S+)} $sources]
  if {[lsearch -regexp $found {^net:(VDD|VSS)$}] < 0} {
    continue
  }
  foreach {- name} $found {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![is_clock_net $net] && ![dict exists $names $name]} {
      dict set names $name 1
      incr supply_nets
    }
  }
}
close $channel
puts "ECO: $supply_nets signal nets beside a supply net to route again"
set channel [open $::env(REPAIR_NETS) w]
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
puts "ECO: [dict size $resized] cells moved, [dict size $names] nets to route again"

write_db $::env(RESULTS_DIR)/5_4_repair.odb
