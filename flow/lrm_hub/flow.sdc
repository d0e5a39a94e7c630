set flow_constraints 1
source flow/lrm_hub/func.sdc

# TEST MODE BOUND
# The bound on test_mode counts from the clock at the pin, as cg_en does,
# because the root gate that it reaches stands at the clock pin. Counted
# from the registers' mean arrival it could not be met by any buffering
# (-177 ps into the root gate's test enable), and setup repair spent every
# pass on it.
set_input_delay -clock clk -max 0 [get_ports test_mode]

# RETURN ARRIVAL DECODE
# The valid, engine link-up and tag bank bits of each return port reach
# ret_valid_q, engine_up_q and ret_tag_q straight from the input buffer,
# and ret_arrive_q through three gate levels. Only the direct paths need
# hold delay, but hold repair put its buffers on the pin net ahead of the
# input buffer, where the decode path carries them too: ret_lpm_engine_up
# took 53 ps there in the flat timing of release_1_2 and missed setup into
# ret_arrive_q[5] by 34.3 ps. The flow gives the decode registers 40 ps more
# setup uncertainty, so that hold repair leaves their paths alone. A pin's
# own uncertainty replaces the clock's on both sides, so hold keeps its 8 ps.
set decode_clocks [get_pins -of_objects [get_cells ret_arrive_q*] -filter "name == CLK"]
set_clock_uncertainty -setup 70 $decode_clocks
set_clock_uncertainty -hold 8 $decode_clocks
