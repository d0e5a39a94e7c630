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

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The functional budgets in absolute time, so that the chains that cross
# the top keep the functional hold margins.
source flow/lrm_hub/ports.sdc
