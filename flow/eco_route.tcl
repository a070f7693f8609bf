source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_buffer.tcl]
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

set entries {}
set list [open $::env(RESULTS_DIR)/5_4_eco_buffers.txt]
while {[gets $list line] >= 0} {
  lappend entries $line
}
close $list
if {[llength $entries] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_buffered.odb
  exit
}

# HOLD BUFFERS
# The global router tracks the edits, and the nets whose pins move lose
# their wires, so that the detailed router routes them again from new guides.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set new {}
set count 0
foreach entry $entries {
  lassign $entry name cell location
  if {$cell ne $::env(SFE_ECO_HOLD_BUFFER)} {
    utl::error FLW 970 "buffer list names $cell, the flow uses $::env(SFE_ECO_HOLD_BUFFER)"
  }
  lappend new [sfe_hold_buffer [get_pins $name] $location $count]
  incr count
}

# PLACEMENT
# Every other cell is locked, so that only the buffers move.
set held {}
foreach inst [$block getInsts] {
  if {$inst in $new || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set nets {}
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
      lappend nets $net
    }
  }
}

# Pins that the router found without an access point in an earlier try
# lose their nets' wires too.
set retry $::env(RESULTS_DIR)/5_4_eco_retry_pins.txt
if {[file exists $retry]} {
  set pins [open $retry]
  while {[gets $pins name] >= 0} {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 972 "no instance for $name"
    }
    set net [[$inst findITerm [file tail $name]] getNet]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  close $pins
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ROUTING
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log] > 0} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
if {![design_is_routed]} {
  utl::error FLW 971 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "ECO: [llength $new] hold buffers placed, [llength $nets] nets routed again"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_buffered.odb
