# Timing and area of a partition at one stage, in one session per constraint
# set. Parasitics come from placement, global routing or the extracted SPEF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set parasitics [env_var_or_empty REPORT_PARASITICS]
if {$parasitics eq "" || $parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  # One extraction serves both corners, read once for each so that the fast
  # corner is not timed with the slow corner's annotation.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
}
set tree [expr {[env_var_or_empty CLOCK_TREE] eq "1"}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

# AREA AND CELLS
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 clock_buffers 0 taps 0 macros 0 LVT 0 RVT 0 SLVT 0 spares 0]
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spares
    set spare_area [expr {$spare_area + $area}]
  }
  if {[$master isBlock]} {
    dict incr counts macros
    set used [expr {$used + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set used [expr {$used + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set used [expr {$used + $area}]
  dict incr counts cells
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[string match SDF* $name]} { dict incr counts scan_flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[string match BUF* $name]} { dict incr counts buffers }
  if {[string match BUF* $name] && [string match clkbuf* [$inst getName]]} { dict incr counts clock_buffers }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $vt]
  }
}
puts $report "constraints      $::env(REPORT_SDC)"
puts $report "parasitics       [expr {$parasitics eq "" ? "placement" : $parasitics}]"
puts $report [format "core             %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "utilization      %.1f %%" [expr {100.0 * $used / $core_area}]]
puts $report [format "cell_area_um2    %.1f" $used]
puts $report [format "without_spares   %.1f %%" [expr {100.0 * ($used - $spare_area) / $core_area}]]
dict for {key value} $counts {
  puts $report [format "%-16s %d" $key $value]
}
puts $report [format "slvt_share       %.1f %%" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]

# SETUP AT SS, HOLD AT FF
puts $report [format "wns_slow_ps      %.1f" [worst_slack -corner slow -max]]
puts $report [format "tns_slow_ps      %.1f" [total_negative_slack -corner slow -max]]
puts $report [format "hold_fast_ps     %.1f" [worst_slack -corner fast -min]]
puts $report [format "hold_slow_ps     %.1f" [worst_slack -corner slow -min]]
puts $report [format "setup_fails      %d" [sta::endpoint_violation_count max]]
puts $report [format "hold_fails       %d" [sta::endpoint_violation_count min]]

# CLOCK TREE
# Insertion is the mean arrival at the registers' clock pins, skew the spread
# of those arrivals, memories left out as the port budgets leave them out.
if {$tree} {
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner $::env(CORNERS) {
    set times [lmap {pin corners} $pins { expr {[dict get $corners $corner] * 1e12} }]
    puts $report [format "insertion_%s_ps %.1f" $corner [expr {[dict get $means $corner] * 1e12}]]
    puts $report [format "skew_%s_ps      %.1f" $corner [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[regexp {/[rw]?clk$} [get_full_name $pin]]} {
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
        puts $report [format "macro_clock      %s %.1f ps at slow" [get_full_name $pin] [expr {$arrival * 1e12}]]
      }
    }
  }
}
close $report

report_checks -corner slow -path_delay max -group_path_count 12 -endpoint_path_count 1 \
  -fields {fanout slew cap} -digits 1 > $::env(REPORT_FILE).paths
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $::env(REPORT_FILE).hold
if {[info exists merge_endpoints]} {
  report_checks -corner slow -path_delay max -to $merge_endpoints -group_path_count 3 \
    -digits 1 > $::env(REPORT_FILE).merge
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_FILE).drv
