# TEST CONTROLS
# Functional mode holds scan shift and the reset bypass off. Shift holds the
# reset bypass on and leaves scan_en free, so that its switching between shift
# and capture is timed at the shift period, with the input delay of scan.sdc,
# on every scan flop and clock gate.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  set_case_analysis 1 [get_ports scan_mode]
}
