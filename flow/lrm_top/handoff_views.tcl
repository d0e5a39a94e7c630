source scripts/flat_design.tcl
set views $::env(VIEWS_DIR)
set work $::env(MODEL_DIR)
set name lrm_top_$corner
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set failures [expr {$link_warnings + $spef_warnings + $sdc_warnings}]
if {$failures} {
  puts "$name: $failures warnings in reading the design"
  exit 1
}

# FLAT TIMING AT THE PINS
# The bits of one bus share a clock and a budget, so the bit with the least
# slack holds the bus's worst figure at the pins. Its path is reported in
# full, outputs from a register, since the model's clock-to-output arcs
# leave out the paths from chip inputs (hresetn into the AHB response). A
# bit that no path reaches (ahb_haddr[1]) gives way to the next.
proc by_slack {ports key} {
  set ranked {}
  foreach port $ports {
    set slack [get_property $port $key]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend ranked [list $slack $port]
    }
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

proc report_figure {channel figure ports key} {
  foreach port [lrange [by_slack $ports $key] 0 3] {
    sta::redirect_string_begin
    switch $figure {
      setup {report_checks -from $port -path_delay max -group_path_count 1 -format full_clock -digits 3}
      hold {report_checks -from $port -path_delay min -group_path_count 1 -format full_clock -digits 3}
      output {report_checks -from $::registers -to $port -path_delay max -group_path_count 1 -format full_clock -digits 3}
    }
    set paths [sta::redirect_string_end]
    if {[string match "*Startpoint:*" $paths]} {
      puts $channel "Figure: $figure [get_full_name $port]"
      puts $channel $paths
      return
    }
  }
}

set buses {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  dict lappend buses [regsub {\[[0-9]+\]$} [get_full_name $port] ""] $port
}
set registers [all_registers -clock_pins]
set report [open $work/${name}_flat.rpt w]
foreach port [all_outputs] {
  puts $report [format "Load: %s %.4f" [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
}
dict for {bus ports} $buses {
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    report_figure $report setup $ports slack_max
    report_figure $report hold $ports slack_min
  } else {
    report_figure $report output $ports slack_max
  }
}
close $report
puts [format "$name flat: setup %.3f ps, hold %.3f ps" [worst_slack -max] [worst_slack -min]]

# DERATED DELAYS
# write_timing_model sets the constraints' derates aside, so its arcs would
# leave out the 5% on-chip variation and the memories' 10%. The session's
# delays are written out, scaled by those derates and annotated back, and
# the derates are then removed; every arc must be annotated and the worst
# slacks must not move. The model also sets the output loads aside and adds
# its own load to each output's driver, so the delays are written without
# them, or the port drivers would carry the load twice.
set_load 0 [all_outputs]
set setup [worst_slack -max]
set hold [worst_slack -min]
set derate_early 0.95
set derate_late 1.05
set memory_early 0.90
set memory_late 1.10
write_sdf -digits 6 -no_timestamp -no_version $work/${name}_nominal.sdf
exec $python flow/lrm_top/sdf_derate.py $work/${name}_nominal.sdf $work/${name}_derated.sdf \
  --early $derate_early --late $derate_late \
  --cell fakeram7_128x64=$memory_early,$memory_late --cell fakeregfile_128x64=$memory_early,$memory_late
sta::redirect_string_begin
read_sdf $work/${name}_derated.sdf
set sdf_log [sta::redirect_string_end]
set sdf_warnings [flat_warnings sdf $sdf_log]
sta::redirect_string_begin
report_annotated_delay
set annotation [sta::redirect_string_end]
if {![regexp {\n-+\n\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $annotation -> arcs annotated missing]} {
  puts "$name: annotation report not read"
  exit 1
}
puts "$name: $annotated of $arcs arcs annotated"
incr sdf_warnings $missing
file delete $work/${name}_nominal.sdf $work/${name}_derated.sdf
unset_timing_derate
set setup_annotated [worst_slack -max]
set hold_annotated [worst_slack -min]
puts [format "$name annotated: setup %.3f ps, hold %.3f ps" $setup_annotated $hold_annotated]
if {$sdf_warnings || abs($setup_annotated - $setup) > 1.0 || abs($hold_annotated - $hold) > 1.0} {
  puts "$name: the annotated delays do not give the derated timing"
  exit 1
}

# TIMING MODEL
write_timing_model -library_name $name -cell_name lrm_top $views/$name.lib
puts "$name: written"
