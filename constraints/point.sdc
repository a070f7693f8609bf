# POINT INPUT, NORTH EDGE
if {$mode eq "func"} {
  set point_budget 375
} else {
  set point_budget [expr {0.40 * $clk_period}]
}
set point_inputs [get_ports {pt_valid pt_data[*]}]
set_input_delay {*}$core_arrival -max $point_budget $point_inputs
set_input_delay {*}$core_arrival -min 0 $point_inputs
set_output_delay {*}$core_arrival -max $point_budget [get_ports pt_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports pt_ready]
