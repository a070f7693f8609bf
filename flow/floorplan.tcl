source [file join [file dirname [info script]] columns.tcl]

# CELL AREA WITH SCAN FLOPS
# Every flop is swapped for its scan twin after the floorplan, so the core is sized
# for the scan flops that placement will see.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d)_(.*)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFH${drive}_$suffix]
    set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
  }
}

# CORE SIZE
# The core is exactly as tall as the SRAM in whole rows, and its width gives the
# starting utilization.
set row_height 0.27
set site_width 0.054
set core_height [expr {$::env(SFE_ROW_COUNT) * $row_height}]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $::env(SFE_START_UTILIZATION)}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin $::env(SFE_CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
sfe_columns $core_width

set report [open $::env(REPORTS_DIR)/2_floorplan_size.txt w]
puts $report [format "synthesized cell area    %10.1f um2" $cell_area]
puts $report [format "scan flop growth         %10.1f um2" $scan_growth]
puts $report [format "SRAM area                %10.1f um2" $macro_area]
puts $report [format "starting utilization     %10.3f" $::env(SFE_START_UTILIZATION)]
puts $report [format "core                     %10.2f x %.2f um (%.0f um2), aspect %.2f" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
close $report
utl::info FLW 903 "core $core_width x $core_height um for [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of SRAM"
