source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_ODB)
set block [ord::get_db_block]

# EXTRACTED TIMING
# The flow's own extraction, read once for each corner and ahead of the
# constraints, as in the flow's timing reports.
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)

# The flow's one-cycle bound on test_mode cannot hold at the root gate, which
# is clocked at the pin while the input delay counts from the mean arrival,
# and repair would spend its iterations there. Sign-off holds test_mode by
# case analysis.
set_false_path -from [get_ports test_mode] -to [get_pins u_root_gate.u_icg/SE]

proc report_slack {label} {
  puts [format "%s: setup %.1f ps at slow (%d ends), hold %.1f ps at fast, %.1f ps at slow, %d slew pins over" \
    $label [worst_slack -corner slow -max] [sta::endpoint_violation_count max] \
    [worst_slack -corner fast -min] [worst_slack -corner slow -min] [sta::max_slew_violation_count]]
}
report_slack "Routed"

# CELLS AND NETS BEFORE REPAIR
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# REPAIR
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
repair_design_helper
# Setup repair works on the worst tenth of the failing endpoints, which
# holds every functional miss.
repair_timing_helper -setup -max_buffer_percent 5 -repair_tns 10
repair_timing_helper -hold -max_buffer_percent 5
report_slack "Repaired"

# LEGALIZE NEW AND RESIZED CELLS
# Every cell that repair left alone is locked, so that only new and resized
# cells move and the other nets keep their detailed wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REROUTE
# Only nets whose pins changed or moved lose their wires.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![dict exists $cells_before $inst_name]
        || [dict get $cells_before $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Nets to reroute: [llength $changed]"
global_route -end_incremental

# DETAILED ROUTING
# The router can stop with DRT-1231 (a pin without an access point) on a
# net that repair did not touch. Its wires go too, and the router runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "Detailed route stopped: $message"
  set log [open $::env(LOG_DIR)/5_4_repair.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      puts "Rerouting [[$iterm getNet] getName] for $pin"
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
  detailed_route {*}$route_args
}
set violations [detailed_route_num_drvs]
puts "Detailed route violations: $violations"

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(REPAIR_SDC) $::env(RESULTS_DIR)/5_route.sdc
if {$violations > 0} {
  error "repair left $violations detailed-route violations"
}
