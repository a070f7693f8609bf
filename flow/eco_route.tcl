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
# The global router tracks the edits and routes the buffers' nets.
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

# The detailed router does not converge on a routed block with a few
# changed nets: on r19's database it left 1,273 violations after its first
# pass over every net and 1,257 after the second. The block is therefore
# routed again in full from its global routes, which the new nets join.
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr nets
}
global_route -end_incremental

# ROUTING
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {incr round} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 971 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "ECO: [llength $new] hold buffers placed, $nets nets routed again"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_buffered.odb
