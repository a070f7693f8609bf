source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set plan [sfe_columns [expr {[$core dx] / 1000.0}]]

# SRAMS
# Bank 0 is mirrored so that its pins face east into the channel, and bank 1
# faces west. Both stand on the south core edge, which puts their tops within
# a fraction of a row of the north edge.
dict for {way banks} [sfe_srams] {
  foreach bank {0 1} orient {MY R0} {
    set x [expr {$core_x + [dict get $plan way $way bank$bank]}]
    set x [expr {round($x * 1000) / 1000.0}]
    set inst [dict get $banks $bank]
    place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL MOUTHS
# Soft blockages keep cells out of both ends of every channel, where the
# long-axis buses turn into it.
set depth $::env(SFE_MOUTH_DEPTH)
dict for {way columns} [dict get $plan way] {
  lassign [dict get $columns channel] west east
  set west [expr {$core_x + $west}]
  set east [expr {$core_x + $east}]
  create_blockage -region [list $west $core_y $east [expr {$core_y + $depth}]] -soft
  create_blockage -region [list $west [expr {$core_top - $depth}] $east $core_top] -soft
}
