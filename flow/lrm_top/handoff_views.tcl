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
# leave out the paths from chip inputs (hresetn into the AHB response).
proc least_slack {ports key} {
  set worst {}
  set least {}
  foreach port $ports {
    set slack [get_property $port $key]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$least eq "" || $slack < $least} {
      set least $slack
      set worst $port
    }
  }
  return $worst
}

proc report_figure {channel figure port args} {
  puts $channel "Figure: $figure [get_full_name $port]"
  sta::redirect_string_begin
  report_checks {*}$args -group_path_count 1 -format full_clock -digits 3
  puts $channel [sta::redirect_string_end]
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
    set port [least_slack $ports slack_max]
    if {$port ne ""} {
      report_figure $report setup $port -from $port -path_delay max
    }
    set port [least_slack $ports slack_min]
    if {$port ne ""} {
      report_figure $report hold $port -from $port -path_delay min
    }
  } else {
    set port [least_slack $ports slack_max]
    if {$port ne ""} {
      report_figure $report output $port -from $registers -to $port -path_delay max
    }
  }
}
close $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "$name flat: setup %.3f ps, hold %.3f ps" $setup $hold]

# DERATED DELAYS
# write_timing_model sets the constraints' derates aside, so its arcs would
# leave out the 5% on-chip variation and the memories' 10%. The session's
# delays are written out, scaled by those derates and annotated back, and
# the derates are then removed; every arc must be annotated and the worst
# slacks must not move.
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
