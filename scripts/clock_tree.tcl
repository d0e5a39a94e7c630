source scripts/flat_design.tcl
if {$link_warnings || $spef_warnings || $sdc_warnings} {
  puts "clock tree ($corner): ERROR the flat design did not read cleanly"
  exit 2
}

# UNCLOCKED REGISTERS
set messages [flat_unclocked]
if {[llength $messages]} {
  foreach line [lrange $messages 0 9] {
    puts "unclocked: $line"
  }
  puts "clock tree ($corner): FAIL, registers without a clock"
  exit 1
}

# REGISTER LATENCIES
# Each register's clock arrival from the clk port, midway between early and
# late, as the port budgets count it. Memories are left out.
set latencies [::clock_arrival::latencies {fakeram7_128x64 fakeregfile_128x64}]
if {![dict exists $latencies clk]} {
  puts "clock tree ($corner): no register is clocked by clk"
  exit 1
}
set groups [dict create]
dict for {pin corners} [dict get $latencies clk] {
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_bank\d|u_hub)/} $name -> instance] ? $instance : "lrm_top"}]
  dict lappend groups $group [expr {[lindex [dict values $corners] 0] * 1e12}]
}

# PARTITION CLOCK PINS
# A partition's own insertion counts from the first cell behind its clk pin.
proc pin_arrival {instance} {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    foreach {key time} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      lappend arrivals [expr {[lindex [dict values $time] 0] * 1e12}]
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# REPORT
set failures 0
set means {}
puts "clock tree at the $corner corner, clk, ps (a report: the specification sets no limit on these)"
puts [format "%-8s %9s %9s %8s %8s %8s %8s %9s" level registers clock_pin min max mean skew own_mean]
foreach group {lrm_top u_bank0 u_bank1 u_bank2 u_bank3 u_hub} {
  if {![dict exists $groups $group]} {
    puts "$group: no register clocked by clk"
    incr failures
    continue
  }
  set times [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
  dict set means $group $mean
  set origin [expr {$group eq "lrm_top" ? 0.0 : [pin_arrival $group]}]
  if {$origin eq ""} {
    puts "$group: no arrival at its clk pin"
    incr failures
    continue
  }
  puts [format "%-8s %9d %9.1f %8.1f %8.1f %8.1f %8.1f %9.1f" $group [llength $times] $origin $low $high $mean \
          [expr {$high - $low}] [expr {$mean - $origin}]]
}
if {[dict size $means] > 1} {
  set values [dict values $means]
  puts [format "between levels: register means %.1f to %.1f ps, spread %.1f ps" [tcl::mathfunc::min {*}$values] \
          [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
if {$failures} {
  puts "clock tree ($corner): FAIL, $failures levels unreadable"
  exit 1
}
puts "clock tree ($corner): reported"
