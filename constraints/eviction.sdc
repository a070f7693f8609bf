# EVICTION OUTPUT, SOUTH EDGE
if {$mode eq "func"} {
  set eviction_budget 470
} else {
  set eviction_budget [expr {0.501 * $clk_period}]
}
set eviction_outputs [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core_arrival -max $eviction_budget $eviction_outputs
set_output_delay {*}$core_arrival -min 0 $eviction_outputs
set_input_delay {*}$core_arrival -max $eviction_budget [get_ports ev_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports ev_ready]
