# Placed timing of the top's own logic at the slow corner. The SDC carries the
# 5% OCV derates and the uncertainty.
read_db $::env(STAGE_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc flow/lrm_top/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set base [file rootname $report]
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nsetup_violators %d\nhold_violators %d" \
  [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

set out [open $base.summary w]
puts $out $summary
close $out
puts $summary
