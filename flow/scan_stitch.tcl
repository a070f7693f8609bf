# SCAN STITCHING
# Chains 0 to 6 take the clk flops and chain 7 the ring_clk flops, each chain
# ordered by the placement that global placement has just made.
set block [ord::get_db_block]
set core_chains [expr {$::env(SFE_SCAN_CHAINS) - 1}]
set column_width 3000

source [file join [file dirname [info script]] scan_chains.tcl]

# ORDER
# Out along the lower half of the chain's span and back along the upper half,
# in columns that alternate direction, so that the chain starts and ends near
# the west end of its span.
proc sfe_order {flops column_width} {
  set ys {}
  foreach inst $flops {
    lappend ys [lindex [$inst getLocation] 1]
  }
  set middle [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    if {$y < $middle} {
      set half 0
      set along $column
      set across [expr {$column % 2 ? -$y : $y}]
    } else {
      set half 1
      set along [expr {-$column}]
      set across [expr {$column % 2 ? $y : -$y}]
    }
    lappend keyed [list $half $along $across [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer [lsort -index 3 $keyed]]]] {
    lappend ordered [lindex $entry 4]
  }
  return $ordered
}

set domain_of [sfe_clock_domains]
set core_flops {}
set ring_flops {}
dict for {name domain} $domain_of {
  if {$domain eq "clk"} {
    lappend core_flops [$block findInst $name]
  } else {
    lappend ring_flops [$block findInst $name]
  }
}

# PARTITION
# Core flops are cut into equal spans along the strip.
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
}
set by_x [lsort -index 0 -integer [lsort -index 1 $by_x]]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set members {}
  foreach entry [lrange $by_x $first $last] {
    lappend members [lindex $entry 2]
  }
  lappend chains [sfe_order $members $column_width]
}
lappend chains [sfe_order $ring_flops $column_width]

# STITCH
sfe_stitch $chains $domain_of $::env(REPORTS_DIR)/3_scan_chains.txt 1
utl::info FLW 923 "stitched [llength $core_flops] clk and [llength $ring_flops] ring_clk flops into [llength $chains] chains"
