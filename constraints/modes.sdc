# TEST CONTROLS
if {$mode eq "func"} {
  set test_value 0
} else {
  set test_value 1
}

# Functional mode holds scan shift and the reset bypass off, and scan shift holds both on.
set_case_analysis $test_value [get_ports scan_en]
# The reset bypass follows scan_mode, so each mode times only its own reset path.
set_case_analysis $test_value [get_ports scan_mode]
