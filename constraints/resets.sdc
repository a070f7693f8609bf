# ASYNCHRONOUS RESETS
# Neither reset has a clock of its own. A zero input delay gives their paths an
# origin, so that every endpoint behind them is constrained, and the maximum
# delays below take those paths over. The delay is set against the ideal clock,
# because the bounds ignore clock latency and a reference pin would add the
# insertion delay to the port's arrival.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set core_reset_bound [expr {$clk_period - $point_budget}]
set ring_reset_bound [expr {$ring_clk_period - $ring_budget}]

# rst_n is asserted without a clock and reaches the first synchronizer stage, and
# in scan_mode the logic itself through the bypass. The bound keeps the bypass
# within the share of the period that the point port leaves.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_reset_bound
# rst_n has no clock to hold against, and the synchronizer absorbs its release.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asserted without a clock and reaches the first synchronizer stage,
# and in scan_mode the ring logic. Same bound as rst_n, against the ring budget.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_reset_bound
# ring_rst_n has no clock to hold against, and the synchronizer absorbs its release.
set_false_path -hold -from [get_ports ring_rst_n]
