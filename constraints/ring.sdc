# REGISTER RING, WEST EDGE
set ring_budget 4500
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_ack ring_in_addr[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_write ring_out_ack ring_out_addr[*] ring_out_data[*]}]
set_input_delay {*}$ring_arrival -max $ring_budget $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max $ring_budget $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs
