source scripts/flat_design.tcl
if {$link_warnings || $spef_warnings || $sdc_warnings} {
  puts "idle power: ERROR the flat design did not read cleanly"
  exit 2
}
set out $::env(POWER_OUT)
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]

# One window at a time, the activity of every pin from the netlist's own run.
foreach {window saif} $::env(POWER_WINDOWS) {
  read_saif -scope idle_power_tb/bench/dut $saif
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set report [open $out/$window.annotation w]
  puts $report $annotation
  close $report
  report_power -format json -digits 6 > $out/$window.json
  report_power -instances $memories -format json -digits 6 > $out/${window}_memories.json
  report_power -digits 4
}
