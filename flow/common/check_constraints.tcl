# One constraint set on a placed partition: no unconstrained endpoint, no
# unclocked register, no loop and no generated clock without a source. The
# make rule fails the run on any name in the file that matches nothing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
read_sdc $::env(CHECK_SDC)

# OpenSTA passes no edge through a clock gate whose test enable is held at
# 1, so in shift mode every register behind a gate reads as unclocked. That
# mode is checked for names only here, and sign-off times it.
if {!$::env(CHECK_SETUP)} {
  puts "CONSTRAINTS READ: $::env(CHECK_SDC)"
  exit 0
}

# check_setup answers 1 when it finds nothing. Unclocked registers are
# counted apart, because the spare flops (spare_*) have their clock pin on a
# low tie until a metal-only fix uses them. They are the only exemption, and
# no constraint covers them.
set clean [check_setup -verbose -unconstrained_endpoints -loops -generated_clocks -multiple_clock]
set unclocked {}
set spares 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] > 0} {
    continue
  }
  if {[string match spare_* [get_full_name $pin]]} {
    incr spares
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
puts "Unclocked register pins: [llength $unclocked], spare flops left out: $spares"
foreach pin [lrange $unclocked 0 19] {
  puts "  $pin"
}
if {!$clean || [llength $unclocked] > 0} {
  puts "CONSTRAINTS FAILED: check_setup found problems with $::env(CHECK_SDC)"
  exit 1
}
puts "CONSTRAINTS PASSED: $::env(CHECK_SDC)"
