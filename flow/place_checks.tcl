# The placed database is read without the flow's written SDC, whose test
# controls and reset pins carry flow-only exceptions, so that each mode is
# checked under its own sign-off constraints alone.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(SFE_CHECK_MODE)
set failures {}
set block [ord::get_db_block]

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_check_placement.rpt} message]} {
  lappend failures "check_placement: $message"
}

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "no macro found"
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# CONSTRAINTS AS WRITTEN
# A query in the mode's constraints that matches nothing stops the check.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sfe_strict_$command
  proc $command {args} [format {
    set found [sfe_strict_%1$s {*}$args]
    if {![llength $found]} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}
if {[catch {source constraints/$mode.sdc} message]} {
  lappend failures "constraints/$mode.sdc: $message"
}

# TIMING CHECKS
estimate_parasitics -placement

report_checks -unconstrained -path_delay max -group_path_count 5 \
  -fields {fanout cap slew} > $::env(REPORTS_DIR)/3_place_timing_$mode.rpt
report_worst_slack -max -digits 1 >> $::env(REPORTS_DIR)/3_place_timing_$mode.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/3_place_timing_$mode.rpt
utl::info FLW 930 "$mode placed worst setup slack [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set setup_report [sta::redirect_string_end]
puts $setup_report
if {[regexp {Warning|Error} $setup_report]} {
  lappend failures "check_setup reports problems in $mode"
}

# VERDICT
foreach failure $failures {
  utl::warn FLW 931 $failure
}
if {[llength $failures]} {
  utl::error FLW 932 "[llength $failures] placement checks failed in $mode"
}
set marker [open $::env(REPORTS_DIR)/3_place_checks_$mode.ok w]
close $marker
