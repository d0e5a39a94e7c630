# Worst setup and hold slack through each partition pin, one row a pin. A
# path into a partition is read at its loads inside the partition, and a
# path out of one at its loads outside, so that the top on the views and
# the flat netlist are read at the same pins.
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_hub}
set table [open $::env(CROSSING_OUT) w]
set rows 0
foreach instance $partitions {
  set level [expr {$instance eq "u_hub" ? "hub" : "bank"}]
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set direction [get_property $pin direction]
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {$direction ni {input output} || $port eq "clk"} continue
    set kind [expr {$direction eq "input" ? "into_$level" : "out_of_$level"}]
    set slacks {max {} min {}}
    set leaves [$pin connected_pin_iterator]
    while {[$leaves has_next]} {
      set leaf [$leaves next]
      set inside [string match $instance/* [get_full_name $leaf]]
      if {[$leaf is_hierarchical] || ![$leaf is_load] || $inside != ($direction eq "input")} continue
      foreach side {max min} {
        set slack [get_property $leaf slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          dict lappend slacks $side $slack
        }
      }
    }
    $leaves finish
    set row [list $kind [get_full_name $pin]]
    foreach side {max min} {
      set values [dict get $slacks $side]
      lappend row [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "none"}]
    }
    puts $table [join $row \t]
    incr rows
  }
}
close $table
puts "crossing: $rows partition pins written to $::env(CROSSING_OUT)"
if {!$rows} {
  exit 1
}

# WORST PATHS
# A partition's input is an endpoint in the top, where its view holds the check.
set worst {}
foreach line [split [string trim [read [set table [open $::env(CROSSING_OUT)]]]] "\n"] {
  lassign [split $line "\t"] kind name setup hold
  foreach {side slack} [list max $setup min $hold] {
    if {$slack ne "none" && (![dict exists $worst $side] || $slack < [lindex [dict get $worst $side] 1])} {
      dict set worst $side [list $name $slack]
    }
  }
}
close $table
dict for {side found} $worst {
  set pin [get_pins [lindex $found 0]]
  set where [expr {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input" ? "-to" : "-through"}]
  report_checks -path_delay $side $where $pin -format full_clock_expanded -fields {slew cap} -digits 1 \
    > [regsub {\.part$} $::env(CROSSING_OUT) {}].$side.rpt
}
