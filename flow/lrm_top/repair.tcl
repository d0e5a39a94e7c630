source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# EXTRACTED TIMING
# The extraction of the routed database (repair_extract.tcl) is read once
# for each corner. Read once for all corners, the fast corner's hold came
# out a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_repair.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Setup works to 25 ps of slack, hold to 2 ps and slew to 300 ps against
# the cells' 320 ps. Sign-off extracts afresh, and the nets of resized cells
# are routed again after the repair has timed them, so the setup margin is
# the wider one. The top is handed off with room for the chip's extraction
# and for the memories' typical-only models, so setup works to more than
# the 10 ps that met sign-off.
set setup_margin 25.0
set hold_margin 2.0
set slew_target 300.0

# SLACK AND CANDIDATES
proc db_inst {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    return NULL
  }
  return [$db_pin getInst]
}

# Worst slack from the worst path of each group, since worst_slack can read
# a stale figure right after a cell swap.
proc path_slack {delay} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc failing_count {delay margin} {
  llength [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
}

# Pins over the slew target, from the timer's own limit check. The
# partitions' Liberty views set no slew limit on their pins, so those pins
# are left out here, as sign-off leaves them out.
proc slew_pins {} {
  set_max_transition $::slew_target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    dict set pins $pin $slew
  }
  return $pins
}
proc report_slack {label} {
  puts [format "%s: setup %.1f ps (%d ends under the margin), hold %.1f ps (%d ends under the margin), %d pins over %.0f ps" \
    $label [path_slack max] [failing_count max $::setup_margin] [path_slack min] [failing_count min $::hold_margin] \
    [dict size [slew_pins]] $::slew_target]
}

# A cell that the repair may change: no register, clock gate, partition or
# clock tree cell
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
  if {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [is_clock_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# The timer's cell of a database instance. Brackets in the name are
# escaped, since get_cells reads a pattern.
proc timer_cell {inst} {
  get_cells [string map {[ \\[ ] \\]} [$inst getName]]
}

# Cells on the data paths of the endpoints under the margin, worst first
proc failing_cells {} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $::setup_margin] {
    foreach point [get_property $path points] {
      set inst [db_inst [get_property $point pin]]
      if {$inst ne "NULL" && [is_logic $inst]} {
        dict set cells [$inst getName] $inst
      }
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

# Same cell at SLVT, or nothing when it is there already
proc faster_cell {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
    return {}
  }
  return [lindex [get_lib_cells -quiet */$faster] 0]
}

# Next larger drive of the same function and Vt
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
    if {[string match *p* $other]} {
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

report_slack "Routed"

# PORT REGISTER CLOCKS
# Sign-off holds each register on a port path within 5% of the period
# (50 ps) of the mean clock arrival of all of clk's registers, at every
# corner. The tree step hangs registers far from their leaf on a local leaf
# behind a feed buffer, and a long wire between the two can make such a leaf
# late; hold repair then pads the register's input paths against the late
# clock, so that its setup comes to rest on it.
#
# This stage reads each port register's clock against the mean, late at the
# slow corner and early at the fast one. A port register is a register of
# clk at either end of the worst setup or hold path of an endpoint whose
# other end is a chip port timed against the tree (clocks, resets, scan and
# test ports left out). Each port register over the target at either corner
# moves to the leaf net of its own tree (behind the same clock gate or port)
# within the reach whose registers' mean arrival lies nearest the mean; a
# leaf buffer left without registers stays as a load. Once a register has
# moved, the delay cells on its data paths that serve it alone go, from the
# register back, as long as the hold slack at the fast corner keeps the
# floor after their delay; the hold rounds below take what is left. The
# target and the limit leave room for the new wires and for sign-off's own
# extraction. The stage stops if a port register stays over the limit.
set port_skew_target 35.0
set port_skew_limit 45.0
# The stage's bad input (make top-port-skew-case) sets the reach to zero.
set port_leaf_reach_um 40
if {[info exists ::env(PORT_SKEW_REACH_UM)]} {
  set port_leaf_reach_um $::env(PORT_SKEW_REACH_UM)
}
set port_leaf_reach [expr {round($port_leaf_reach_um * [$block getDbUnitsPerMicron])}]
set port_hold_floor 18.0
set clock_route [dict create]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [regexp {^(clk|delay)} [$inst getName]]}]
}
proc tree_root {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}
proc is_register_cell {cell} {
  return [expr {$cell ne "NULL" && [regexp {^(SDF|DFF)} [get_name $cell]]}]
}
# Clock pins of every standard-cell register of clk
proc clk_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[is_register_cell [[$pin instance] liberty_cell]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc pins_mean {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}
# Port registers, by name, with their clock pins. The path ends are read
# before any other query, since a path end does not outlive one.
proc port_registers {} {
  set skip {clk hclk rst_n hresetn scan_en test_mode}
  set ends {}
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      lappend ends [get_property $path startpoint] [get_property $path endpoint]
    }
  }
  set registers [dict create]
  foreach {start end} $ends {
    foreach {port pin} [list $start $end $end $start] {
      if {![$port is_top_level_port] || [$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name $port]
      if {[lsearch -exact $skip $name] >= 0 || [string match scan_* $name]} {
        continue
      }
      set inst [$pin instance]
      if {![is_register_cell [$inst liberty_cell]]} {
        continue
      }
      set clock_pin [$inst find_pin CLK]
      set clocks [get_property $clock_pin clocks]
      if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
        continue
      }
      dict set registers [get_full_name $inst] $clock_pin
    }
  }
  return $registers
}
# Each port register's distance from the mean, late at the slow corner and
# early at the fast one: name {late early}
proc port_skews {registers} {
  set pins [clk_register_pins]
  set late_mean [pins_mean $pins arrival_max_rise]
  set early_mean [pins_mean $pins arrival_min_rise]
  set skews [dict create]
  dict for {name pin} $registers {
    dict set skews $name [list [expr {[get_property $pin arrival_max_rise] - $late_mean}] \
      [expr {[get_property $pin arrival_min_rise] - $early_mean}]]
  }
  return $skews
}
proc worst_skew {skews} {
  set worst 0.0
  set worst_name {}
  dict for {name pair} $skews {
    foreach value $pair {
      if {abs($value) > $worst} {
        set worst [expr {abs($value)}]
        set worst_name $name
      }
    }
  }
  return [list $worst $worst_name]
}
# Mean distance from the mean of a leaf net's registers: {late early count}
proc leaf_skew {net late_mean early_mean} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] ne "input" || ![is_register_cell [[$pin instance] liberty_cell]]} {
      continue
    }
    set late [expr {$late + [get_property $pin arrival_max_rise] - $late_mean}]
    set early [expr {$early + [get_property $pin arrival_min_rise] - $early_mean}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$late / $count}] [expr {$early / $count}] $count]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set port_regs [port_registers]
set skews [port_skews $port_regs]
lassign [worst_skew $skews] worst worst_name
puts [format "Port skew: %d port registers, worst %.1f ps (%s)" [dict size $port_regs] $worst $worst_name]
set clock_pins [clk_register_pins]
set late_mean [pins_mean $clock_pins arrival_max_rise]
set early_mean [pins_mean $clock_pins arrival_min_rise]
# Leaf nets: clock nets that a tree buffer drives, by tree root
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
    dict lappend leaves [tree_root $net] $net
  }
}
set moved_registers {}
dict for {name pair} $skews {
  lassign $pair late early
  if {abs($late) <= $port_skew_target && abs($early) <= $port_skew_target} {
    continue
  }
  set iterm [sta::sta_to_db_pin [dict get $port_regs $name]]
  set register [$iterm getInst]
  set old_net [$iterm getNet]
  set root [tree_root $old_net]
  set best NULL
  set best_score 1e9
  set best_pair {}
  if {[dict exists $leaves $root]} {
    foreach net [dict get $leaves $root] {
      if {$net eq $old_net} {
        continue
      }
      set buffer [[clock_driver $net] getInst]
      if {[distance $register $buffer] > $port_leaf_reach} {
        continue
      }
      set leaf [leaf_skew $net $late_mean $early_mean]
      if {$leaf eq {}} {
        continue
      }
      lassign $leaf leaf_late leaf_early
      set score [expr {max(abs($leaf_late), abs($leaf_early))}]
      if {$score < $best_score} {
        set best $net
        set best_score $score
        set best_pair $leaf
      }
    }
  }
  if {$best eq "NULL" || $best_score > $port_skew_target - 10.0} {
    puts [format "Port skew: %s left at %+.1f / %+.1f ps, no leaf of its tree %s within %.0f um whose registers lie within %.0f ps" \
      $name $late $early $root [expr {$port_leaf_reach / 1000.0}] [expr {$port_skew_target - 10.0}]]
    continue
  }
  set old_buffer [[clock_driver $old_net] getInst]
  # The wires of both leaves go first: the global router's incremental
  # update reads a changed net's wires and stops on a pin that they miss.
  foreach net [list $old_net $best] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  $iterm disconnect
  $iterm connect $best
  dict set clock_route [$best getName] 1
  lappend moved_registers $name
  puts [format "Port skew: %s from %s (%+.1f / %+.1f ps) to %s, %.1f um away (its %d registers at %+.1f / %+.1f ps)" \
    $name [$old_net getName] $late $early [$best getName] [expr {[distance $register [[clock_driver $best] getInst]] / 1000.0}] \
    [lindex $best_pair 2] [lindex $best_pair 0] [lindex $best_pair 1]]
  # A leaf buffer left without loads stays where it is, as a load of the
  # net that feeds it, so that the other leaves on that net keep their
  # arrival: taken out, with its net routed again, it made the feed net
  # lighter (41.6 fF from 60.9 fF at SS) and the other local leaves on it
  # 10 to 20 ps earlier, past the stage's reading, which keeps the feed
  # net's extracted load (release_1_4_skew).
  # Its empty output net goes, since the detailed router stops on a pin
  # that no guide visits (DRT-0222 on clkbuf_local_12/Y).
  if {[llength [$old_net getITerms]] == 1} {
    puts "Port skew: [$old_buffer getName] stays as a load of [[[$old_buffer findITerm A] getNet] getName], [$old_net getName] removed"
    odb::dbNet_destroy $old_net
  }
}
set skews [port_skews $port_regs]
lassign [worst_skew $skews] worst worst_name
puts [format "Port skew: worst %.1f ps after the moves (%s), before the new wires" $worst $worst_name]
if {$worst > $port_skew_limit} {
  error [format "port register %s stays %.1f ps from the mean clock arrival, over %.0f ps" $worst_name $worst $port_skew_limit]
}

# Delay cells on a moved register's data path that serve that register
# alone, from the register back, as long as the hold slack at the fast
# corner keeps the floor after their delay.
proc hold_cell_delay {inst} {
  set cell [timer_cell $inst]
  set in [get_pins -of_objects $cell -filter "direction == input"]
  set out [get_pins -of_objects $cell -filter "direction == output"]
  return [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                    [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
}
set freed {}
foreach name $moved_registers {
  set register [[sta::sta_to_db_pin [dict get $port_regs $name]] getInst]
  foreach data_pin [get_pins -of_objects [timer_cell $register] -filter "direction == input"] {
    set pin_name [get_property $data_pin lib_pin_name]
    if {$pin_name ni {D SI}} {
      continue
    }
    set paths [find_timing_paths -path_delay min -to $data_pin -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set cells {}
    foreach point [lreverse [get_property [lindex $paths 0] points]] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} {
        continue
      }
      set inst [$db_pin getInst]
      if {[regexp {^(repair_)?hold\d*} [$inst getName]]} {
        lappend cells $inst
      }
    }
    foreach inst $cells {
      set reach [get_fanout -from [get_pins -of_objects [timer_cell $inst] -filter "direction == output"] -endpoints_only -flat]
      set alone 1
      foreach end $reach {
        if {[get_full_name [$end instance]] ne $name} {
          set alone 0
        }
      }
      if {!$alone} {
        continue
      }
      set delay [hold_cell_delay $inst]
      if {$slack - $delay < $port_hold_floor} {
        break
      }
      set slack [expr {$slack - $delay}]
      lappend freed $inst
      puts [format "Port skew: delay cell %s (%.1f ps at FF) off %s/%s, hold slack then about %.1f ps" \
        [$inst getName] $delay $name $pin_name $slack]
    }
  }
}
if {[llength $freed] > 0} {
  # The nets on both sides of each cell merge into one, which is routed
  # again. It is found after the removal through a pin of a cell that
  # stays: a load of the cell's output or the driver of its input.
  set names {}
  foreach inst $freed {
    lappend names [$inst getName]
  }
  set merged {}
  foreach inst $freed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[lsearch -exact $names [[$other getInst] getName]] < 0} {
          lappend merged $other
        }
      }
    }
  }
  # Their nets lose their wires first (GRT-0703 on the merged net when the
  # wires stay).
  foreach inst $freed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  remove_buffers {*}$names
  foreach iterm $merged {
    dict set clock_route [[$iterm getNet] getName] 1
  }
}
puts "ECO: [llength $moved_registers] port registers to another leaf, [llength $freed] delay cells removed"
report_slack "Port registers moved"

# SETUP BY VT
# The cells of failing paths change to SLVT. A swap keeps the footprint,
# the pins and every wire, so the extraction stays exact and nothing is
# routed again. A cell whose output has less than 10 ps of hold slack at the
# fast corner keeps its Vt. The swaps run inside an incremental global
# route, because a swap outside one crashes in the router's callback, and
# that route is never closed, since closing it takes the wires off every
# net that it saw change.
remove_fillers
global_route -start_incremental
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
  if {$count == 0 || [path_slack max] >= $setup_margin} {
    break
  }
}
puts "ECO: $swapped cells to SLVT for setup"

# SETUP BY SIZE
# On each path that still fails, the cell whose output carries the largest
# delay takes the next larger drive. Its nets are routed again. A larger
# cell also loads its driver more, so a round that leaves the worst slack
# lower is undone and ends the sizing.
set resized [dict create]
for {set round 1} {$round <= 6 && [path_slack max] < $setup_margin} {incr round} {
  set count 0
  set seen [dict create]
  set before [path_slack max]
  set changes {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
    set worst_inst NULL
    set worst_delay 0
    set previous 0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin ne "NULL" && [$pin isOutputSignal]} {
        set inst [$pin getInst]
        if {[is_logic $inst] && $arrival - $previous > $worst_delay
            && [llength [larger_cell [[$inst getMaster] getName]]] > 0} {
          set worst_inst $inst
          set worst_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$worst_inst eq "NULL" || [dict exists $seen [$worst_inst getName]]} {
      continue
    }
    dict set seen [$worst_inst getName] 1
    set master [[$worst_inst getMaster] getName]
    replace_cell [timer_cell $worst_inst] [larger_cell $master]
    lappend changes $worst_inst $master
    incr count
  }
  if {[path_slack max] < $before} {
    foreach {inst master} $changes {
      replace_cell [timer_cell $inst] [lindex [get_lib_cells */$master] 0]
    }
    report_slack "Size round $round, $count cells undone"
    break
  }
  foreach {inst master} $changes {
    dict set resized [$inst getName] 1
  }
  report_slack "Size round $round, $count cells"
  if {$count == 0} {
    break
  }
}
puts "ECO: [dict size $resized] cells to a larger drive for setup"

# SLEW
# The driver of each pin over the target changes first to SLVT and then to
# a larger drive. A net driven by a partition pin has no cell to change. A
# chip output's port is a pin of the design and no instance pin, so its
# driver is taken from the database (scan_out[18], 333 ps at the west edge
# after the route of run signoff_s10a, was left over the target).
set slew_swapped 0
set slew_resized 0
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  set seen [dict create]
  foreach pin [dict keys [slew_pins]] {
    set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
    if {[llength $net] > 0} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 0} {
        continue
      }
      set inst [db_inst [lindex $driver 0]]
    } else {
      # A chip output: its port buffer drives the wire to the die's edge.
      set port [[ord::get_db_block] findBTerm $pin]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        continue
      }
      set inst NULL
      foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
    }
    if {$inst eq "NULL" || ![is_logic $inst] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    set cell [faster_cell $master]
    if {$cell ne {}} {
      replace_cell [timer_cell $inst] $cell
      incr slew_swapped
      incr count
      continue
    }
    set cell [larger_cell $master]
    if {$cell ne {}} {
      replace_cell [timer_cell $inst] $cell
      dict set resized [$inst getName] 1
      incr slew_resized
      incr count
    }
  }
  report_slack "Slew round $round, $count cells"
  if {$count == 0} {
    break
  }
}
puts "ECO: $slew_swapped cells to SLVT and $slew_resized to a larger drive for slew"

# HOLD
# A delay cell goes in on each path that still misses at the fast corner,
# at the input pin nearest its end whose setup paths keep the setup margin
# with the cell's 30 ps at SS. BUFx2 at RVT is the slowest cell that the
# flow allows. At the endpoint itself the cell also delays the setup paths
# that share it: the cell at u_allocator.adm_ready for the hold path from
# adm_valid took its setup path from ret_tcam_engine_up from 28.6 ps to
# 6.5 ps (run top_places_c), where the path from adm_valid has a gate of its
# own one level up. A pin on a run kept from repair (cts_pre.tcl) takes no
# cell.
set hold_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set hold_room [expr {$setup_margin + 30.0}]
proc setup_through {pin} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -through $pin -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc hold_pins {path} {
  set pins {}
  set points [get_property $path points]
  for {set index [expr {[llength $points] - 1}]} {$index > 0} {incr index -1} {
    set pin [get_property [lindex $points $index] pin]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || ![$db_pin isInputSignal] || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] isDoNotTouch]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}
# Flat timing reads hold on two kinds of path below what the top reads on
# the views (run release_1_1, fast corner): from a partition's register into
# a top register (bank 0's busy into u_clock_control.hub_cg_en, -5.7 ps flat
# and over +9.8 ps here), and from a chip input into a top register
# (adm_valid into u_encoder.admitted, -0.4 ps flat and about +2 ps here,
# since flat timing takes the input delays from the mean clock arrival of
# all the levels' registers). A top register's endpoint on such a path is
# held to a wider margin.
set partition_hold_margin 20.0
set port_hold_margin 8.0
proc path_hold_margin {path} {
  set endpoint [get_property $path endpoint]
  set end_inst [db_inst $endpoint]
  if {$end_inst eq "NULL" || [[$end_inst getMaster] isBlock]} {
    return $::hold_margin
  }
  set start [get_property $path startpoint]
  set name [get_full_name $start]
  if {[llength [get_ports -quiet [string map {[ \\[ ] \\]} $name]]] > 0} {
    return $::port_hold_margin
  }
  set start_inst [db_inst $start]
  if {$start_inst ne "NULL" && [[$start_inst getMaster] isBlock]} {
    return $::partition_hold_margin
  }
  return $::hold_margin
}
# A path whose delay cell can only go on one pin gets a chain there, one
# cell a round, so up to six rounds are run.
# A delay cell joins the placement group of the cell whose pin it drives,
# so that the legalizer keeps it inside that group's region. Outside the
# group, the delay cell for u_clock_control.hub_cg_en (whose register, its
# driver and the free rows beside them lie in the region enable_u_hub) was
# pushed out of the region into the record multiplexer's AO21 rows, where
# two M2 shorts on its nets against the hub's west record nets stood
# through three routes, with one and with two free sites beside it (top of
# run release_1_4).
set grouped_delay_cells 0
proc join_load_group {load} {
  set pin [sta::sta_to_db_pin $load]
  set inst [$pin getInst]
  if {[$inst getGroup] eq "NULL"} {
    return
  }
  # The new delay cell drives the load pin's net now.
  set delay_cell NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set delay_cell [$iterm getInst]
    }
  }
  if {$delay_cell eq "NULL" || ![string match repair_hold* [$delay_cell getName]]} {
    error "no delay cell drives [get_full_name $load] after its insertion"
  }
  [$inst getGroup] addInst $delay_cell
  incr ::grouped_delay_cells
  puts "Hold: [$delay_cell getName] joins the group [[$inst getGroup] getName] of [$inst getName]"
}
set hold_buffers 0
for {set round 1} {$round <= 6} {incr round} {
  set count 0
  # The paths' pins are taken before any cell goes in, since a path end of
  # the timer does not outlive a change to the netlist.
  set failing {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $partition_hold_margin] {
    if {[get_property $path slack] < [path_hold_margin $path]} {
      lappend failing [get_property $path endpoint] [hold_pins $path]
    }
  }
  set taken [dict create]
  foreach {endpoint pins} $failing {
    set load {}
    foreach pin $pins {
      if {[setup_through $pin] >= $hold_room} {
        set load $pin
        break
      }
    }
    if {$load ne {} && [dict exists $taken [get_full_name $load]]} {
      continue
    }
    if {$load eq {}} {
      puts "Hold: [get_full_name $endpoint] left, no pin on its path has $hold_room ps of setup slack"
      continue
    }
    if {$load ne $endpoint} {
      puts "Hold: [get_full_name $endpoint] takes its cell at [get_full_name $load]"
    }
    dict set taken [get_full_name $load] 1
    insert_buffer -buffer_cell $hold_cell -load_pins $load -buffer_name repair_hold -net_name repair_hold_net
    join_load_group $load
    incr count
  }
  incr hold_buffers $count
  report_slack "Hold round $round, $count cells"
  if {$count == 0} {
    break
  }
}
puts "ECO: $hold_buffers delay cells for hold, $grouped_delay_cells of them in their load's placement group"

# HOLD BY VT
# A path that still misses hold after the rounds above has no pin with room
# for a delay cell. Its cells then go to RVT, from its end to its start,
# each kept only where the setup through its output keeps 15 ps once
# swapped. A swap keeps the footprint and every wire. Such a path has too
# little setup for a 30 ps delay cell, and a swap on it may not keep the
# 25 ps of the setup rounds. The 25 ps leave room for the memories'
# typical-only models and the chip's extraction; these paths run from chip
# inputs into top registers, through no memory, and 15 ps keep the 10 ps
# that met sign-off with 5 ps for the extraction.
set hold_setup_floor 15.0
proc slower_cell {master} {
  if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} slower]} {
    return {}
  }
  return [lindex [get_lib_cells -quiet */$slower] 0]
}
set hold_swapped 0
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_property $path endpoint]
  foreach point [lreverse [get_property $path points]] {
    if {[get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack] >= $hold_margin} {
      break
    }
    set pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$pin eq "NULL" || ![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {![is_logic $inst] || [$inst isDoNotTouch]} {
      puts "Hold: [$inst getName] on the path to [get_full_name $endpoint] is kept, don't-touch or no logic"
      continue
    }
    set master [[$inst getMaster] getName]
    set cell [slower_cell $master]
    if {$cell eq {}} {
      continue
    }
    replace_cell [timer_cell $inst] $cell
    if {[setup_through [get_pins -of_objects [timer_cell $inst] -filter "direction == output"]] < $hold_setup_floor} {
      replace_cell [timer_cell $inst] [lindex [get_lib_cells */$master] 0]
      continue
    }
    puts "Hold: [get_full_name $endpoint] takes [$inst getName] from $master to [get_name $cell]"
    incr hold_swapped
  }
}
report_slack "Hold by Vt, $hold_swapped cells"
puts "ECO: $hold_swapped cells to RVT for hold"
report_slack "Repaired"
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -slack_max 10] {
    puts [format "Left %s: %.1f ps at %s" $delay [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
dict for {pin slew} [slew_pins] {
  puts "Left slew: $slew ps at $pin"
}

# CLEAR SITES FOR DELAY CELLS
# A delay cell's pins are reached on M2 inside its own row. In the top of
# run release_1_4 the router left an M2 short on a delay cell's net
# through three routes, the last with the crossing nets' wires removed and
# routed again from new guides, twice: the hub_cg_en cell under the hub's
# west record nets (six M2 runs across it), and, once that cell had joined
# its group, the bc_valid[1] cell under six other runs, among them a 57 um
# M2 run of net2769. A delay cell that another net's M2 wire crosses moves
# to the free site within 5 um, in its group's region where it has one,
# with the fewest such wires, the nearest first. On the repair database of
# that run this took six of the nine delay cells to sites with none.
proc m2_segments {window_list} {
  set block [ord::get_db_block]
  set m2 [[ord::get_db_tech] findLayer M2]
  set segments {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set layer NULL
    set previous {}
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
        set previous {}
      } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [$decoder getLayer]
      } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne {} && $layer eq $m2} {
          lassign $previous x0 y0
          lassign $point x1 y1
          set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
          foreach window $window_list {
            lassign $window wx0 wy0 wx1 wy1
            if {[lindex $box 2] >= $wx0 && [lindex $box 0] <= $wx1 && [lindex $box 3] >= $wy0 && [lindex $box 1] <= $wy1} {
              lappend segments [list [$net getName] {*}$box]
              break
            }
          }
        }
        set previous $point
      }
    }
  }
  return $segments
}

# Other nets' M2 wires across a footprint, counted over the row's inner
# tracks (the rails at the row's edges left out)
proc m2_crossings {segments own x0 y0 x1 y1} {
  set count 0
  foreach segment $segments {
    lassign $segment name sx0 sy0 sx1 sy1
    if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 > $y0 + 20 && $sy0 < $y1 - 20 && [lsearch -exact $own $name] < 0} {
      incr count
    }
  }
  return $count
}

# Free sites for a cell of WIDTH with PAD sites on each side, in the rows
# within RANGE of (X, Y), inside REGION boxes when given
proc free_sites {x y width pad range regions} {
  set block [ord::get_db_block]
  set candidates {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < $y - $range || [$rbox yMin] > $y + $range || [$rbox xMax] < $x - $range || [$rbox xMin] > $x + $range} {
      continue
    }
    set site [[$row getSite] getWidth]
    set height [expr {[$rbox yMax] - [$rbox yMin]}]
    set ry [$rbox yMin]
    # occupied spans of this row
    set spans {}
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox yMax] <= $ry || [$ibox yMin] >= $ry + $height} {
        continue
      }
      if {[$ibox xMax] < $x - $range - 2000 || [$ibox xMin] > $x + $range + 2000} {
        continue
      }
      # a new or resized cell keeps its own free sites (at most two)
      set keep 0
      if {[dict exists $::moving [$inst getName]]} {
        set keep [expr {2 * $site}]
      }
      lappend spans [list [expr {[$ibox xMin] - $keep}] [expr {[$ibox xMax] + $keep}] [$inst getName]]
    }
    set origin [$rbox xMin]
    set first [expr {max($origin, $origin + (($x - $range - $origin) / $site) * $site)}]
    for {set cx $first} {$cx <= $x + $range && $cx + $width <= [$rbox xMax]} {incr cx $site} {
      set lo [expr {$cx - $pad * $site}]
      set hi [expr {$cx + $width + $pad * $site}]
      set free 1
      foreach span $spans {
        if {[lindex $span 1] > $lo && [lindex $span 0] < $hi && [lindex $span 2] ne $::site_cell} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      if {[llength $regions] > 0} {
        set inside 0
        foreach r $regions {
          lassign $r bx0 by0 bx1 by1
          if {$cx >= $bx0 && $cx + $width <= $bx1 && $ry >= $by0 && $ry + $height <= $by1} {
            set inside 1
          }
        }
        if {!$inside} {
          continue
        }
      }
      lappend candidates [list $cx $ry [$row getOrient] $height]
    }
  }
  return $candidates
}

proc clear_delay_cell_sites {delay_insts pad range} {
  set windows {}
  foreach inst $delay_insts {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $range - 2000}] [expr {[$box yMin] - $range - 2000}] [expr {[$box xMax] + $range + 2000}] [expr {[$box yMax] + $range + 2000}]]
  }
  set segments [m2_segments $windows]
  set moved 0
  foreach inst $delay_insts {
    set own {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend own [[$iterm getNet] getName]
      }
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [expr {[$box xMax] - $x}]
    set crossings [m2_crossings $segments $own $x $y [$box xMax] [$box yMax]]
    if {$crossings == 0} {
      puts "Site: [$inst getName] stays at [expr {$x / 1000.0}] [expr {$y / 1000.0}], no other M2 wire across it"
      continue
    }
    set regions {}
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      foreach b [[$group getRegion] getBoundaries] {
        lappend regions [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
    set ::site_cell [$inst getName]
    set best {}
    set best_cost 1e18
    foreach candidate [free_sites $x $y $width $pad $range $regions] {
      lassign $candidate cx cy orient height
      set count [m2_crossings $segments $own $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]
      # fewest crossings first, then the nearest
      set cost [expr {$count * 1e9 + abs($cx - $x) + abs($cy - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $cx $cy $orient $count]
      }
    }
    if {$best eq {} || [lindex $best 3] >= $crossings} {
      puts "Site: [$inst getName] stays at [expr {$x / 1000.0}] [expr {$y / 1000.0}] with $crossings M2 wires across it, no free site with fewer within [expr {$range / 1000.0}] um"
      continue
    }
    lassign $best cx cy orient count
    $inst setOrient $orient
    $inst setLocation $cx $cy
    incr moved
    puts "Site: [$inst getName] from [expr {$x / 1000.0}] [expr {$y / 1000.0}] ($crossings M2 wires across it) to [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] ($count)"
  }
  return $moved
}

# LEGALIZE
# Only resized and new cells move. Every other cell is locked around the
# legalizer.
set moving $resized
foreach inst [$block getInsts] {
  if {[string match repair_hold* [$inst getName]]} {
    dict set moving [$inst getName] 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A free site on each side of a new or resized cell. Abutting a register,
# a delay cell's output pin took the M2 access of a clock leaf's wire, and
# that short stood through every pass of the route, with both nets routed
# again (run top_repair_route_e).
#
# A delay cell takes two free sites on each side. With one, the delay cell
# for u_clock_control.hub_cg_en went in among the record multiplexer's
# AO21s, and two M2 shorts beside its pins (its input against
# u_record_mux.west_data[245], its output against a neighbour's input)
# stood through three routes, the last with the wires of all four nets
# removed (top of run release_1_4). With two, the legalizer moved that cell
# one site, and two shorts on its nets against other west record nets came
# back after the second route, so spacing alone does not clear that place.
set padded {}
set delay_cells {}
foreach name [dict keys $moving] {
  if {[string match repair_hold* $name]} {
    lappend delay_cells [timer_cell [$block findInst $name]]
  } else {
    lappend padded [timer_cell [$block findInst $name]]
  }
}
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
}
if {[llength $delay_cells] > 0} {
  set_placement_padding -instances $delay_cells -left 2 -right 2
}
detailed_placement
set delay_insts {}
foreach name [dict keys $moving] {
  if {[string match repair_hold* $name]} {
    lappend delay_insts [$block findInst $name]
  }
}
puts "ECO: [clear_delay_cell_sites $delay_insts 2 5000] delay cells moved off other nets' M2 wires"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO ROUTE AGAIN
# The signal nets of resized and new cells lose their wires, and so do the
# nets of the routed database's own violations, so that the router takes
# them afresh. Clock nets keep theirs. The routing step takes them in a
# session of its own.
set names [dict create]
foreach name [dict keys $moving] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![is_clock_net $net]} {
      dict set names [$net getName] 1
    }
  }
}
set violation_nets 0
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $channel] "\n"] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![is_clock_net $net] && ![dict exists $names $name]} {
      dict set names $name 1
      incr violation_nets
    }
  }
}
close $channel
# The leaf nets that took a port register, the nets that fed a removed leaf
# buffer and the nets joined where a delay cell went, clock nets among them
set port_skew_nets 0
dict for {name -} $clock_route {
  if {[$block findNet $name] ne "NULL" && ![dict exists $names $name]} {
    dict set names $name 1
    incr port_skew_nets
  }
}
set nets [open $::env(REPAIR_NETS) w]
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $nets $name
}
close $nets
puts "ECO: [dict size $moving] cells moved or new, [dict size $names] nets to route again ($violation_nets from router violations, $port_skew_nets from the port registers' clocks)"

write_db $::env(RESULTS_DIR)/5_4_repair.odb
