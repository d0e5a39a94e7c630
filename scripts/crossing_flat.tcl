source scripts/flat_design.tcl
if {$link_warnings + $spef_warnings + $sdc_warnings} {
  puts "crossing: the flat design did not read cleanly"
  exit 2
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
source scripts/crossing_slacks.tcl
