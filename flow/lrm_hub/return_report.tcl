source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set parasitics $::env(REPORT_PARASITICS)
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  estimate_parasitics -$parasitics
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set block [ord::get_db_block]
set ports [get_ports -filter "direction == input" ret_*]

# CELLS BETWEEN THE PINS AND THEIR REGISTERS
# Hold repair names its buffers hold<n>.
set registers {}
set cone {}
set port_holds {}
foreach port $ports {
  set front [list [[$block findBTerm [get_full_name $port]] getNet]]
  set seen {}
  set holds 0
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] || [dict exists $seen [$inst getName]]} {
          continue
        }
        if {[regexp {^(SDF|DFF)} $master]} {
          dict set registers [$inst getName] 1
          continue
        }
        if {[string match ICG* $master]} {
          continue
        }
        dict set seen [$inst getName] 1
        dict set cone [$inst getName] $master
        if {[string match hold* [$inst getName]]} {
          incr holds
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  dict set port_holds [get_full_name $port] $holds
}
set counts {hold 0 buffer 0 logic 0}
dict for {name master} $cone {
  dict incr counts [expr {[string match hold* $name] ? "hold" : ([string match BUF* $master] ? "buffer" : "logic")}]
}
puts [format "return inputs %d, registers %d; hold buffers %d, other buffers %d, logic %d" \
  [llength $ports] [dict size $registers] {*}[dict values $counts]]
set histogram {}
dict for {port count} $port_holds {
  dict incr histogram $count
}
foreach count [lsort -integer [dict keys $histogram]] {
  puts "  inputs behind $count hold buffers: [dict get $histogram $count]"
}

# CLOCK ARRIVAL AGAINST THE MEAN
lassign [::clock_arrival::measure clk] name pins means
set groups {}
dict for {pin corners} $pins {
  set inst [[sta::sta_to_db_inst [$pin instance]] getName]
  if {[dict exists $registers $inst]} {
    regsub {\\?\[.*$|\$.*$} $inst {} group
    dict lappend groups $group $corners
    dict lappend groups all $corners
  }
}
foreach corner {slow fast} {
  puts [format "mean arrival at %s: %.1f ps" $corner [expr {[dict get $means $corner] * 1e12}]]
  dict for {group list} $groups {
    set values [lmap corners $list {dict get $corners $corner}]
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-14s %4d  %+6.1f ps (%+.1f to %+.1f)" $group [llength $values] \
      [expr {($average - [dict get $means $corner]) * 1e12}] \
      [expr {([tcl::mathfunc::min {*}$values] - [dict get $means $corner]) * 1e12}] \
      [expr {([tcl::mathfunc::max {*}$values] - [dict get $means $corner]) * 1e12}]]
  }
}

# SLACK
foreach {corner delay} {slow max fast min} {
  set path [lindex [find_timing_paths -from $ports -path_delay $delay -corner $corner] 0]
  puts [format "return inputs, %s at %s: %.1f ps (%s)" $delay $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
puts [format "all paths: setup %.1f ps at slow, hold %.1f ps at fast" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
foreach cell [get_cells ret_arrive_q*] {
  set paths [find_timing_paths -to [get_pins -of_objects $cell -filter "name == D"] -corner slow \
    -path_delay max -group_path_count 12 -endpoint_path_count 12 -unique_paths_to_endpoint]
  set holds 0
  foreach path $paths {
    set count 0
    foreach point [get_property $path points] {
      if {[regexp {(^|/)hold\d+/Y$} [get_full_name [get_property $point pin]]]} {
        incr count
      }
    }
    set holds [expr {max($holds, $count)}]
  }
  puts [format "  %-28s setup %6.1f ps from %-20s hold buffers %d" [get_full_name $cell] \
    [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] startpoint]] $holds]
}
