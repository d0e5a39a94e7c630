proc flat_input {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "ERROR $name: [expr {[info exists ::env($name)] ? "$::env($name) not found" : "not set"}]"
    exit 2
  }
  return $::env($name)
}

# Warnings of one step, printed and counted.
proc flat_warnings {label text} {
  set found [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
  foreach line [lrange $found 0 19] {
    puts "$label: $line"
  }
  if {[llength $found] > 20} {
    puts "$label: [expr {[llength $found] - 20}] more"
  }
  return [llength $found]
}

# Register clock pins that no clock reaches. The spare flops (spare_*) have
# their clock pin on a low tie until a metal-only fix uses them, so they are
# left out, by name and by nothing else.
proc flat_unclocked {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[llength [get_property $pin clocks]] == 0 && ![regexp {(^|/)spare_[^/]*/CLK$} $name]} {
      lappend found $name
    }
  }
  return $found
}

# LIBRARIES
# The kit's Liberty files put timing groups on some output pins.
suppress_msg 1212
set corner $::env(FLAT_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
  }
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
# The memories have a typical view only, read at both corners.
lappend libraries $library_dir/fakeram7_128x64.lib $library_dir/fakeregfile_128x64.lib
foreach library $libraries {
  read_liberty $library
}

# NETLISTS
set netlists [list [flat_input FLAT_BANK_V] [flat_input FLAT_HUB_V] [flat_input FLAT_TOP_V]]
sta::redirect_string_begin
set link_failed [catch {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design -no_black_boxes lrm_top
} link_error]
set link_warnings [flat_warnings link [sta::redirect_string_end]]
if {$link_failed} {
  puts "link: $link_error"
  incr link_warnings
}
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_hub}
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance]] != 1} {
    puts "link: no partition instance $instance"
    incr link_warnings
  }
}
puts "link: [llength $netlists] netlists, [llength [get_cells -hierarchical *]] instances, $link_warnings warnings"

# PARASITICS
# The top's parasitics go first. Each partition's, read after them with its
# instance path, are joined to the top's nets at the partition pins; read
# the other way round, a net that crosses a partition edge loses both.
set spef_warnings 0
foreach {instance variable} {"" FLAT_TOP_SPEF u_bank0 FLAT_BANK_SPEF u_bank1 FLAT_BANK_SPEF
                             u_bank2 FLAT_BANK_SPEF u_bank3 FLAT_BANK_SPEF u_hub FLAT_HUB_SPEF} {
  set spef [flat_input $variable]
  sta::redirect_string_begin
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  incr spef_warnings [flat_warnings "spef [expr {$instance eq "" ? "lrm_top" : $instance}]" [sta::redirect_string_end]]
}

# CONSTRAINTS
# The top's constraints must read on the flat netlist as written. Sign-off
# reads each level flat, so they may name ports and leaf pins only, and
# every pin that they look up is held to that.
set ::clock_tree_built 1
set module_pins {}
rename get_pins flat_get_pins
proc get_pins {args} {
  set pins [flat_get_pins {*}$args]
  foreach pin $pins {
    if {[get_property $pin is_hierarchical]} {
      lappend ::module_pins [get_full_name $pin]
    }
  }
  return $pins
}
# Each port budget's clock and reference pin, as the constraints name them.
set references {}
proc flat_budget {command args} {
  set clock ""
  set reference ""
  foreach option {-clock -reference_pin} {
    set at [lsearch -exact $args $option]
    if {$at >= 0} {
      set object [lindex $args $at+1]
      if {$option eq "-clock"} {
        set clock [expr {[catch {get_name $object} name] ? $object : $name}]
      } else {
        set reference [get_full_name $object]
      }
    }
  }
  if {$reference ne ""} {
    dict set ::references $clock $reference 1
  }
  flat_$command {*}$args
}
foreach command {set_input_delay set_output_delay} {
  rename $command flat_$command
  interp alias {} $command {} flat_budget $command
}
sta::redirect_string_begin
read_sdc [flat_input FLAT_SDC]
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc [flat_input FLAT_EXTRA_SDC]
}
set sdc_warnings [flat_warnings sdc [sta::redirect_string_end]]
rename get_pins {}
rename flat_get_pins get_pins
foreach command {set_input_delay set_output_delay} {
  interp alias {} $command {}
  rename flat_$command $command
}
foreach pin [lsort -unique $module_pins] {
  puts "sdc: module pin $pin"
  incr sdc_warnings
}
set_propagated_clock [all_clocks]
# The memories' typical view carries the 10% derate that the bank's own
# constraints give it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
