# The setup uncertainty of the worst path's capture clock is raised above the
# top's 30 ps by that path's slack plus 0.04 ps, so that the worst setup
# slack is -0.04 ps and prints as -0.0.
set worst_path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set worst_slack [get_property $worst_path slack]
set worst_clock [get_property [get_property $worst_path endpoint_clock] full_name]
set_clock_uncertainty -setup [expr {30.0 + $worst_slack + 0.04}] [get_clocks $worst_clock]
