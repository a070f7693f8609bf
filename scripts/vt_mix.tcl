set database $::env(SFE_ODB)
set report_file $::env(SFE_REPORT)
set slvt_max 35.0
set rvt_min 30.0

# LIBRARIES
# TT unless SFE_VT_PROCESS names SS or FF for a leakage figure at that corner.
# The SRAM has its typical view at every corner.
set process TT
if {[info exists ::env(SFE_VT_PROCESS)]} {
  set process $::env(SFE_VT_PROCESS)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $database

# CELLS BY VT
# Fill, decap, taps and macros are left out of the count.
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend others $name
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [llength $others]}]
if {$total == 0} {
  puts "FAIL no cells counted in $database"
  exit 1
}
set share {}
foreach vt {R L SL} {
  dict set share $vt [expr {100.0 * [dict get $counts $vt] / $total}]
}

# LEAKAGE
# Leakage does not depend on activity, so no constraints are read. The dynamic
# columns of the same report are not used.
set power_file [file rootname $report_file]_power.json
report_power -format json -digits 6 > $power_file
set channel [open $power_file]
set power [read $channel]
close $channel
set leakage {}
foreach group {Sequential Combinational Clock Macro} {
  if {![regexp "\"$group\": \\{\[^\\}\]*\"leakage\": (\[-+.0-9eE\]+)" $power -> watts]} {
    puts "FAIL no leakage for $group in $power_file"
    exit 1
  }
  dict set leakage $group $watts
}
set cell_leakage_mw [expr {1e3 * ([dict get $leakage Sequential] + [dict get $leakage Combinational] + [dict get $leakage Clock])}]
set macro_leakage_mw [expr {1e3 * [dict get $leakage Macro]}]

# REPORT
set failures {}
if {[dict get $share SL] > $slvt_max} {
  lappend failures [format "SLVT %.1f%% of cells is over %.0f%%" [dict get $share SL] $slvt_max]
}
if {[dict get $share R] < $rvt_min} {
  lappend failures [format "RVT %.1f%% of cells is under %.0f%%" [dict get $share R] $rvt_min]
}
if {[llength $others]} {
  lappend failures "[llength $others] cells of no known Vt ([lsort -unique $others])"
}

set report [open $report_file w]
foreach channel [list stdout $report] {
  puts $channel "database $database"
  puts $channel [format "cells %d (no fill, decap, taps or macros)" $total]
  foreach {vt label} {R RVT L LVT SL SLVT} {
    puts $channel [format "%-5s %6d  %5.1f%%" $label [dict get $counts $vt] [dict get $share $vt]]
  }
  puts $channel [format "%s leakage %.4f mW, of which cells %.4f mW and SRAMs %.4f mW" $process \
    [expr {$cell_leakage_mw + $macro_leakage_mw}] $cell_leakage_mw $macro_leakage_mw]
  foreach failure $failures {
    puts $channel "FAIL $failure"
  }
  if {![llength $failures]} {
    puts $channel [format "PASS SLVT at most %.0f%%, RVT at least %.0f%%" $slvt_max $rvt_min]
  }
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
