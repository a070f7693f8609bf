# Worst clock-pin slew of the registers and SRAMs, for the run records.
# Usage: openroad -exit scripts/clock_pin_slew.tcl with SFE_ODB, SFE_SPEF,
# SFE_CORNER (SS, TT or FF) and SFE_MODE (func or shift) in the environment.
set corner $::env(SFE_CORNER)
set mode $::env(SFE_MODE)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$file
  }
}
read_liberty $nldm/fakeram_256x128.lib

# DESIGN
read_db $::env(SFE_ODB)
read_spef $::env(SFE_SPEF)
set ::clock_tree_built 1
source constraints/$mode.sdc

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
