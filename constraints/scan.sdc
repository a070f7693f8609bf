# SCAN CHAINS, WEST EDGE
set scan_budget [expr {0.40 * $clk_period}]
set ring_scan_budget [expr {0.40 * $ring_clk_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$core_arrival -max $scan_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$ring_arrival -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_arrival -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[7]}]
