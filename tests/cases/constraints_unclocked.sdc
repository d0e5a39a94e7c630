source flow/lrm_bank/func.sdc

# The root gate passes no clock, so every register behind it is unclocked
# and only the spare flops may be left out.
set_disable_timing [get_cells u_root_gate.u_icg]
