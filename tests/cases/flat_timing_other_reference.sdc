# A return input counted from a hub register's clock pin, as a reference
# picked among every register of the flat netlist would be
set_input_delay 550 -clock [get_clocks {clk}] -max -add_delay \
  -reference_pin [get_pins {u_hub/ret_arrive_q[5]$_SDFF_PP0_/CLK}] [get_ports {ret_lpm_engine_up}]
