# ASYNCHRONOUS RESETS
# Neither reset has a clock of its own. A zero input delay gives their paths an
# origin, so that every endpoint behind them is constrained, and the maximum
# delays below take those paths over.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_input_delay {*}$ring_arrival 0 [get_ports ring_rst_n]
set core_reset_bound [expr {$clk_period - $point_budget}]
set ring_reset_bound [expr {$ring_clk_period - $ring_budget}]

# rst_n is asserted without a clock and reaches the first synchronizer stage, the
# port gates of pt_ready and ev_valid, and in scan_mode the logic itself. The bound
# lets an assertion close the ports within the cycle in which the front end samples them.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_reset_bound
# rst_n has no clock to hold against, and the synchronizer absorbs its release.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asserted without a clock and reaches the first synchronizer stage, the
# gate of ring_out_valid, and in scan_mode the ring logic. Same bound as rst_n, against the ring budget.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_reset_bound
# ring_rst_n has no clock to hold against, and the synchronizer absorbs its release.
set_false_path -hold -from [get_ports ring_rst_n]
