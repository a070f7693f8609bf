# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a two-flop synchronizer or a
# held bus qualified by one, so the bound only keeps the bits of a held bus within one
# core period of each other.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# A crossing between asynchronous clocks has no hold relation to check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The configuration and its request cross from the ring, bounded as above.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
# A crossing between asynchronous clocks has no hold relation to check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
