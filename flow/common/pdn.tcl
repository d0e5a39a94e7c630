# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 and M6, pins on M6 for the top's M7.
# The M5 straps stand at half the M6 pitch. At 5.4 um the single-cut stacks
# from the rails and the rails between them dropped up to 1% beside the
# memories and under clock buffers.
define_pdn_grid -name {partition} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {partition} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {partition} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {partition} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}
add_pdn_stripe -grid {partition} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {partition} -layers {M1 M2}
add_pdn_connect -grid {partition} -layers {M2 M5}
add_pdn_connect -grid {partition} -layers {M5 M6}

# MACRO GRID
# The memories' supply pins are M4 bars across their whole width. The M5
# straps of the core grid pass over them and take vias down to every bar.
define_pdn_grid -name {memories} -voltage_domains {CORE} -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {memories} -layers {M4 M5}
