set block [ord::get_db_block]

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, of the same cell as the leaf buffer of the
# nearest register on its own clock's tree and driven from that leaf buffer's
# input. The SRAM is then clocked with the registers that capture its read data.
# The walk passes buffers only, so that no SRAM lands behind a clock gate.
proc sfe_buffered_nets {net} {
  set found [dict create [$net getName] 1]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $found [$next getName]]} {
          dict set found [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  return $found
}

dict for {name clock_net} $::sfe_sram_clocks {
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  regexp {u_way\\?\[(\d+)\\?\]} $name -> way
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set tree [sfe_buffered_nets [$block findNet $clock_net]]
  set nearest ""
  set best 1e18
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![dict exists $tree [[$clock getNet] getName]]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 941 "no register on the tree of $clock_net for the clock of $name"
  }
  set leaf_net [[$nearest findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq ""} {
    utl::error FLW 943 "[$leaf_net getName] has no leaf buffer to hang $name beside"
  }
  set feed_net ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set feed_net [$iterm getNet]
    }
  }

  set buffer_name sram_clock_buffer_${way}_[regexp -inline {u_bank[01]} $name]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
  set sram_net [odb::dbNet_create $block ${buffer_name}_out]
  $sram_net setSigType CLOCK
  foreach mterm [[$buffer getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $feed_net
    } else {
      [$buffer findITerm [$mterm getName]] connect $sram_net
    }
  }
  $clock_pin connect $sram_net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 "$name clocked beside [$nearest getName] by [[$leaf_buffer getMaster] getName] from [$feed_net getName]"
}
global_connect

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(SFE_FLOW_SDC)
detailed_placement
estimate_parasitics -placement

# TREE
proc sfe_tree_report {path} {
  set report [open $path w]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend times $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%-6s %-9s %5d sinks  insertion min %6.1f mean %6.1f max %6.1f ps  spread %5.1f ps" \
        $corner $clock [llength $values] [lindex $values 0] $mean [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
  close $report
}
sfe_tree_report $::env(REPORTS_DIR)/4_clock_tree.txt
report_clock_skew -setup -digits 1 > $::env(REPORTS_DIR)/4_clock_skew.rpt
report_clock_skew -hold -digits 1 >> $::env(REPORTS_DIR)/4_clock_skew.rpt

# REPAIR AT BOTH CORNERS
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_cts_slack.txt w]
foreach corner $::env(CORNERS) {
  puts $report [format "%-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/4_cts_hold.rpt
