# RESETS
# reset_pins is "async" where scan_mode is 0 and each reset passes its
# synchronizer, and "test" where scan_mode is 1 and each reset pin reaches the
# logic behind it and its port enables directly. The sign-off modes set it
# from their scan_mode; the flow sets it itself.
if {![info exists reset_pins]} {
  set reset_pins [expr {$mode eq "func" ? "async" : "test"}]
}

if {$reset_pins eq "async"} {
  # Neither reset has a clock of its own. A zero input delay gives their paths
  # an origin, so that every endpoint behind them is constrained, and the
  # maximum delays below take those paths over. The delay is set against the
  # ideal clock, because the bounds ignore clock latency and a reference pin
  # would add the insertion delay to the port's arrival.
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
  set core_reset_bound [expr {$clk_period - $point_budget}]
  set ring_reset_bound [expr {$ring_clk_period - $ring_budget}]

  # rst_n is asserted without a clock and reaches the first stage of its
  # synchronizer and of the ring side's copy. The bound keeps it within the
  # share of the period that the point port leaves.
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_reset_bound
  # rst_n has no clock to hold against, and the synchronizers absorb its release.
  set_false_path -hold -from [get_ports rst_n]

  # ring_rst_n is asserted without a clock and reaches the first stage of its
  # synchronizer. Same bound as rst_n, against the ring budget.
  set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_reset_bound
  # ring_rst_n has no clock to hold against, and the synchronizer absorbs its release.
  set_false_path -hold -from [get_ports ring_rst_n]
} else {
  # The tester drives each reset pin as a synchronous input of its own clock,
  # timed for setup and hold from the mean arrival: rst_n with the 40% budget of
  # the scan controls, ring_rst_n with the ring ports' budget. rst_n also
  # reaches the first stage of the ring side's copy of the core reset, which
  # crossings.sdc bounds as a crossing.
  set_input_delay {*}$core_arrival -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_arrival -max $ring_budget [get_ports ring_rst_n]
  set_input_delay {*}$ring_arrival -min 0 [get_ports ring_rst_n]
}
