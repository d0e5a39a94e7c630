source /opt/signoff/sdc.tcl
set period 1000

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
if {![info exists flow_constraints]} {
  # Functional mode: every clock gate follows its enable
  set_case_analysis 0 [get_ports test_mode]
} else {
  # test_mode is static in the functional mode. The flow leaves it free and
  # bounds its paths to one cycle instead, because design repair never
  # buffers a net under case analysis, and the net reaches every gate's test
  # enable. A false path would leave those enables unconstrained.
  set_max_delay 1000 -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
}
# The flow leaves scan_en free so that the shift paths get hold repair at
# the functional clock. Sign-off holds it here.
if {![info exists flow_constraints]} {
  # Functional mode: no scan shift
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS, LOADS AND DERATES
# The hand-off timing model is written without drivers, because
# write_timing_model would add the driver's delay to every arc.
if {![info exists timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source flow/lrm_hub/ports.sdc
