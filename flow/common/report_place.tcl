# Placed timing and area of a partition, in one session per constraint set.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

# AREA AND CELLS
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 macros 0 LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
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
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $vt]
  }
}
puts $report "constraints      $::env(REPORT_SDC)"
puts $report [format "core             %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "utilization      %.1f %%" [expr {100.0 * $used / $core_area}]]
dict for {key value} $counts {
  puts $report [format "%-16s %d" $key $value]
}
puts $report [format "slvt_share       %.1f %%" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]

# SETUP AT SS, HOLD AT FF
puts $report [format "wns_slow_ps      %.1f" [worst_slack -corner slow -max]]
puts $report [format "tns_slow_ps      %.1f" [total_negative_slack -corner slow -max]]
puts $report [format "hold_fast_ps     %.1f" [worst_slack -corner fast -min]]
puts $report [format "violating_ends   %d" [sta::endpoint_violation_count max]]
close $report

report_checks -corner slow -path_delay max -group_path_count 12 -endpoint_path_count 1 \
  -fields {fanout slew cap} -digits 1 > $::env(REPORT_FILE).paths
if {[info exists merge_endpoints]} {
  report_checks -corner slow -path_delay max -to $merge_endpoints -group_path_count 3 \
    -digits 1 > $::env(REPORT_FILE).merge
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_FILE).drv
