source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)

# EXTRACTED TIMING
# One extraction, read once for each corner, against the sign-off
# constraints with the built tree
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TIMING_SPEF)
}
set ::clock_tree_built 1
read_sdc flow/lrm_hub/func.sdc

# CHANGED PATHS
# Worst setup and hold at each corner through each net of the change, named
# in the list by what it carries
set channel [open $::env(TIMING_NETS)]
set through [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel

proc worst {delay corner net} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -through [get_nets $net] -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set report [open $::env(TIMING_REPORT) w]
puts $report [format "%-13s %-28s %-6s %-5s %8s  %s" signal net corner check slack_ps "startpoint -> endpoint"]
foreach line $through {
  lassign $line label net stage
  if {$stage ne "both" && $stage ne $::env(TIMING_STAGE)} {
    continue
  }
  if {[llength [get_nets -quiet $net]] == 0} {
    error "B1: no net $net in [file tail $::env(TIMING_ODB)]"
  }
  foreach corner $::env(CORNERS) {
    foreach {delay check} {max setup min hold} {
      lassign [worst $delay $corner $net] slack from to
      if {$slack eq ""} {
        error "B1: no $check path through $net at $corner"
      }
      puts $report [format "%-13s %-28s %-6s %-5s %8s  %s -> %s" $label $net $corner $check $slack $from $to]
    }
  }
}

# WHOLE DESIGN
foreach corner $::env(CORNERS) {
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] 0]
    puts $report [format "%-13s %-28s %-6s %-5s %8.1f  %s -> %s" design - $corner $check [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

# Full paths of the worst setup at the slow corner, for the record
foreach line $through {
  lassign $line label net stage
  if {$stage ne "both" && $stage ne $::env(TIMING_STAGE)} {
    continue
  }
  report_checks -path_delay max -corner slow -through [get_nets $net] -fields {fanout cap slew} -digits 1
}
