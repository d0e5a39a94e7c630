# Hand-off views of a routed partition at the one corner that the session
# loads. A second corner in the same session would give its timing model the
# slow clock-to-output at the fast corner too.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# CONSTRAINTS
# The functional mode without input drivers, because write_timing_model adds
# the port driver's delay to every arc that it writes. The port budgets are
# read against the ideal clock edge, since the model leaves them out anyway
# and the derate pass below needs input arrivals that no clock latency moves.
set ::clock_tree_built 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
set library $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $library
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
}
# DERATED CHECKS
# write_timing_model sets every timing derate aside, so that its setup and
# hold arcs hold the partition's data and clock paths underated, while the
# top derates only its own clock up to the partition pin. Each check is
# written again with the change that the derates make to the worst slack at
# its input, read with the outputs cut off, derated and then underated.
set_false_path -to [all_outputs]
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin $port]
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set slacks [get_full_name $port] $side,$edge [get_property $pin slack_${side}_$edge]
      }
    }
  }
  return $slacks
}
set derated [input_slacks]
unset_timing_derate
set underated [input_slacks]

set model [open $library]
set lines [split [read $model] "\n"]
close $model
set pin ""
set type ""
set edge ""
set changes {}
set written {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  }
  regexp {timing_type : (\w+);} $line -> type
  regexp {^\s*(rise|fall)_constraint} $line -> edge
  if {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    set with [dict get $derated $pin $side,$edge]
    set without [dict get $underated $pin $side,$edge]
    if {[string is double -strict $with] && [string is double -strict $without] && abs($with) < 1e6} {
      set change [expr {$without - $with}]
      lappend changes $change
      set line $head[format %.5f [expr {$value + $change}]]$tail
    }
  }
  lappend written $line
}
set model [open $library w]
puts -nonewline $model [join $written "\n"]
close $model
if {![llength $changes]} {
  error "no setup or hold arc of $library matched a timed input"
}
puts [format "views: %d checks derated, change %.1f to %.1f ps" [llength $changes] \
  [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes]]
