set step $::env(SFE_STEP)
source [file join [file dirname [info script]] recovery_paths.tcl]
source [file join [file dirname [info script]] mode_session.tcl]

proc sfe_figures {} {
  list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]
}

# CLOSED FIGURES
if {$step eq "measure"} {
  set file [open $::env(SFE_FIGURES) a]
  puts $file [list $mode $corner {*}[sfe_figures]]
  close $file
  exit 0
}

# SWAPS UNDONE WHERE THIS MODE OR CORNER LOST TIME
set closed {}
set channel [open $::env(SFE_FIGURES)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq $mode && [lindex $line 1] eq $corner} {
    set closed [lrange $line 2 end]
  }
}
close $channel
if {![llength $closed]} {
  puts "FAIL no closed figures for $mode at $corner"
  exit 1
}
lassign $closed closed_setup closed_tns closed_hold

set swaps [dict create]
set channel [open $::env(SFE_SWAPS)]
while {[gets $channel line] >= 0} {
  dict set swaps [lindex $line 0] [lrange $line 1 end]
}
close $channel

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(SFE_REPORT) a]
set undone_total 0
for {set round 1} {$round <= 8} {incr round} {
  lassign [sfe_figures] setup tns hold
  puts $report [format "%-5s %-2s round %d  setup WNS %8.1f ps (closed %8.1f)  TNS %9.1f ps (closed %9.1f)  hold WNS %7.1f ps (closed %7.1f)" \
    $mode $corner $round $setup $closed_setup $tns $closed_tns $hold $closed_hold]
  flush $report
  set names {}
  if {$setup < $closed_setup || $tns < $closed_tns} {
    lappend names {*}[sfe_path_names [find_timing_paths -path_delay max -group_path_count 50 \
      -endpoint_path_count 5 -slack_max [expr {max($closed_setup, 0.0)}]]]
  }
  if {$hold < $closed_hold} {
    lappend names {*}[sfe_path_names [find_timing_paths -path_delay min -group_path_count 50 \
      -endpoint_path_count 5 -slack_max $closed_hold]]
  }
  if {![llength $names]} break
  set undone 0
  foreach name [lsort -unique $names] {
    if {![dict exists $swaps $name]} continue
    [$block findInst $name] swapMaster [$db findMaster [lindex [dict get $swaps $name] 0]]
    dict unset swaps $name
    incr undone
  }
  puts $report "$mode $corner round $round: $undone swaps undone"
  incr undone_total $undone
  sta::delays_invalid
  if {!$undone} break
}

lassign [sfe_figures] setup tns hold
set failed [expr {$setup < $closed_setup || $tns < $closed_tns || $hold < $closed_hold}]
if {$failed} {
  puts $report "FAIL $mode at $corner stays short of the closed figures"
}
close $report
if {$undone_total} {
  write_db $::env(SFE_ODB)
  set channel [open $::env(SFE_SWAPS) w]
  dict for {name masters} $swaps {
    puts $channel [list $name {*}$masters]
  }
  close $channel
}
exit $failed
