source scripts/flat_design.tcl
set out $::env(FLAT_OUT)
file mkdir $out
set failures [expr {$link_warnings + $spef_warnings + $sdc_warnings}]

# REFERENCE PINS
# Every budget of a clock must count from the one register that the hand-off
# constraints of this mode name, since a chip timer reads those.
set handoff [open [flat_input FLAT_HANDOFF_SDC]]
set named {}
foreach {line clock pin} [regexp -all -inline -line -- \
    {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $handoff]] {
  dict set named $clock $pin 1
}
close $handoff
if {![dict size $named]} {
  puts "reference: no reference pin found in $::env(FLAT_HANDOFF_SDC)"
  incr failures
}
foreach clock [lsort -unique [concat [dict keys $named] [dict keys $references]]] {
  set expected [expr {[dict exists $named $clock] ? [dict keys [dict get $named $clock]] : {}}]
  set read [expr {[dict exists $references $clock] ? [dict keys [dict get $references $clock]] : {}}]
  puts "reference $clock: [join $read {, }] (hand-off: [join $expected {, }])"
  if {[llength $expected] != 1 || [llength $read] != 1 || $read ne $expected} {
    puts "reference $clock: [llength $read] reference pins read, [llength $expected] in the hand-off constraints"
    incr failures
  }
}

# ANNOTATION
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $out/annotation.rpt w]
puts $report $annotation
close $report
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  puts "parasitics: annotation report not read"
  incr failures
}

# A driver without loads has no net to annotate.
set section ""
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "driver" : "partial"}]
  } elseif {[regexp {^  (\S+)} $line -> load]} {
    lappend missing "$driver -> $load"
  } elseif {[regexp {^ (\S+)} $line -> driver] && $section eq "driver" && [load_count $driver]} {
    lappend missing $driver
  }
}
foreach item [lrange $missing 0 9] {
  puts "parasitics: unannotated $item"
}
puts "parasitics: [llength $missing] loaded drivers or loads unannotated"
if {[llength $missing]} {
  incr failures
}

# UNCLOCKED AND UNCONSTRAINED
# In the shift mode scan_en holds every functional data pin, and the outputs
# behind them, at a constant, so unconstrained endpoints are counted in the
# functional mode only.
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
sta::redirect_string_begin
if {$mode eq "func"} {
  check_setup -verbose -unconstrained_endpoints -loops -generated_clocks
} else {
  check_setup -verbose -loops -generated_clocks
}
set messages [split [string trim [sta::redirect_string_end]] "\n"]
foreach line [lrange $messages 0 19] {
  puts "check_setup: $line"
}
set unclocked [flat_unclocked]
foreach line [lrange $unclocked 0 19] {
  puts "unclocked: $line"
}
lappend messages {*}$unclocked
if {[llength $messages]} {
  incr failures
}

# SLACK
# The verdict reads the slack as the timer gives it, and only the table
# rounds, since a slack of -0.04 ps prints as -0.0.
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [get_property [lindex $ends 0] slack]
}

proc shown {slack} {
  if {$slack eq "none"} {
    return none
  }
  return [format %.1f $slack]
}

set crossing [get_pins -of_objects [get_cells $partitions]]
set setup [worst max]
set hold [worst min]
puts [format "%-28s %10s %10s" "$mode, $corner corner, ps" setup hold]
puts [format "%-28s %10s %10s" "all paths" [shown $setup] [shown $hold]]
puts [format "%-28s %10s %10s" "across a partition edge" [shown [worst max -through $crossing]] [shown [worst min -through $crossing]]]
foreach instance $partitions {
  set pins [get_pins -of_objects [get_cells $instance]]
  puts [format "%-28s %10s %10s" "  through $instance" [shown [worst max -through $pins]] [shown [worst min -through $pins]]]
}
puts "worst slack as read, ps: setup $setup, hold $hold"
foreach slack [list $setup $hold] {
  if {$slack eq "none" || $slack < 0} {
    incr failures
  }
}

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt
report_checks -path_delay max -through $crossing -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout slew cap} -digits 1 > $out/setup_crossing.rpt
report_checks -path_delay min -through $crossing -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $out/hold_crossing.rpt
puts "worst paths across a partition edge, listed in $out"
report_checks -path_delay max -through $crossing -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -through $crossing -group_path_count 5 -endpoint_path_count 1 -format end

if {$failures} {
  puts "flat timing ($mode, $corner): FAIL"
  exit 1
}
puts "flat timing ($mode, $corner): PASS"
