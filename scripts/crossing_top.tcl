# The top on the partitions' timing views, read as the top's sign-off
# session reads it: libraries, routed database, parasitics, the sign-off SDC procedures and
# the functional constraints after the tree, propagated clocks, OCV, and the
# parasitics read again once the constraints are in.
set corner $::env(CROSSING_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

# LIBRARIES
suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $library_dir/fakeram7_128x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib
read_liberty $::env(CROSSING_BANK_LIB)
read_liberty $::env(CROSSING_HUB_LIB)

# DESIGN AND PARASITICS
read_db $::env(CROSSING_TOP_DB)
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CROSSING_TOP_SPEF)] 1]
  read_spef $::env(CROSSING_TOP_SPEF)
  sta::set_path_divider /
}
read_parasitics

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source flow/lrm_top/func.sdc
if {[info exists ::env(CROSSING_EXTRA_SDC)] && $::env(CROSSING_EXTRA_SDC) ne ""} {
  source $::env(CROSSING_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
source scripts/crossing_slacks.tcl
