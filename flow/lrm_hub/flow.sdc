set flow_constraints 1
source flow/lrm_hub/func.sdc

# TEST MODE BOUND
# The bound on test_mode counts from the clock at the pin, as cg_en does,
# because the root gate that it reaches stands at the clock pin. Counted
# from the registers' mean arrival it could not be met by any buffering
# (-177 ps into the root gate's test enable), and setup repair spent every
# pass on it.
set_input_delay -clock clk -max 0 [get_ports test_mode]
