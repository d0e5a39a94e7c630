# Port budgets of the hub, counted from the mean clock arrival at its
# registers. A path between partitions gets 150 ps in the launching
# partition, 350 ps of top-level wire and 470 ps in the capturing one.
# Top-level ports add about 100 ps of top wire and port buffer to the
# outside budget (50 ps on the east edge, where the hub meets the die edge).
set outside [at_mean_arrival clk]

# RETURN PORTS
set return_inputs [get_ports -filter "direction == input" ret_*]
set return_outputs [get_ports -filter "direction == output" ret_*]
set_input_delay {*}$outside -max 650 $return_inputs
set_output_delay {*}$outside -max 600 $return_outputs

# RELEASE PORTS
set release_inputs [get_ports {rel_credit rel_receiver_up}]
set release_outputs [get_ports -filter "direction == output" rel_*]
set_input_delay {*}$outside -max 450 $release_inputs
set_output_delay {*}$outside -max 500 $release_outputs

# RECORD PATH
# The one crossing with logic on the way. The bank keeps 150 ps to its pin.
# The west record then has 450 ps for the top's pair multiplexer and the run
# east through the band, and the hub 370 ps for the final 2:1 into its
# output register. The east records have 250 ps of wire, and the hub 570 ps
# for its own pair multiplexer and the final 2:1.
set west_record [get_ports {west_rec_data* west_rec_status*}]
set east_record [get_ports {bank1_rec_data* bank1_rec_status* bank3_rec_data* bank3_rec_status*}]
set_input_delay {*}$outside -max 600 $west_record
set_input_delay {*}$outside -max 400 $east_record

# PARTITION PORTS
set root_enable [get_ports cg_en]
set special [concat $return_inputs $release_inputs $west_record $east_record $root_enable]
set partition_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $special} {
    lappend partition_inputs $port
  }
}
set special_outputs [concat $return_outputs $release_outputs]
set partition_outputs {}
foreach port [all_outputs] {
  if {$port ni $special_outputs} {
    lappend partition_outputs $port
  }
}
set_input_delay {*}$outside -max 500 $partition_inputs

set_output_delay {*}$outside -max 820 $partition_outputs

# ROOT GATE ENABLE
# The root gate sits at the clock pin and the top's gate-control register
# for this partition beside it, on the top leaf that drives the pin. The
# budget therefore counts from the clock at the port, not from the mean
# arrival at the registers, which comes several hundred ps later.
set_input_delay -clock clk -max 150 $root_enable
set_input_delay -clock clk -min 20 $root_enable

# HOLD
# The launching register's fastest clock-to-output and the shortest wire.
# The return inputs come from the top's port buffers instead, and the
# minimum is the top's fastest path from a chip return input, at its 0 ps
# minimum delay, to the hub pin: 21.9 ps at FF with the early derate in the
# top's timing of release_1_2 (ret_em_upd1_data[23], its port buffer and
# 5.4 ps of wire; 23.2 ps on LPM and 23.0 ps on TCAM). The 20 ps below stays
# under it.
set_input_delay {*}$outside -min 20 [concat $return_inputs $release_inputs $west_record $east_record $partition_inputs]
set_output_delay {*}$outside -min 0 [all_outputs]
