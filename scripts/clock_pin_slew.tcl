# Worst clock-pin slew of the registers and SRAMs, for the run records.
# Usage: openroad -exit scripts/clock_pin_slew.tcl with SFE_ODB, SFE_SPEF,
# SFE_CORNER (SS, TT or FF) and SFE_MODE (func or shift) in the environment.
source flow/mode_session.tcl

# CLOCK PINS
set pins {}
foreach pin [get_pins -hierarchical */CLK] {
  lappend pins [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach pin [get_pins -hierarchical */clk] {
  lappend pins [list [get_property $pin slew_max] [get_full_name $pin]]
}
set pins [lsort -real -decreasing -index 0 $pins]
if {[llength $pins] == 0} {
  error "no clock pins found"
}
puts [format "clock-pin slew %s %s: %d pins, worst %.1f ps" $corner $mode [llength $pins] [expr {[lindex $pins 0 0]}]]
foreach entry [lrange $pins 0 4] {
  puts [format "  %7.1f ps  %s" [lindex $entry 0] [lindex $entry 1]]
}
