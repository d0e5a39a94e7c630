source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift: every clock gate open
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "cg_en"} {
    lappend inputs $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The macros have a typical view only, so they carry a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# PARTITION PORTS
# The functional budgets in absolute time, so that the scan chains that
# cross the top keep the same hold margins as in the functional mode.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 820 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# ROOT GATE ENABLE
# Timed at the pin as in the functional mode: the top's gate-control
# register sits beside the clock pin, on the top leaf that drives it.
set_input_delay -clock clk -max 150 [get_ports cg_en]
set_input_delay -clock clk -min 20 [get_ports cg_en]
