# SCAN STITCHING
# Chains 0 to 6 take the clk flops and chain 7 the ring_clk flops, each chain
# ordered by the placement that global placement has just made.
set block [ord::get_db_block]
set core_chains [expr {$::env(SFE_SCAN_CHAINS) - 1}]
set column_width 3000

# CLOCK DOMAINS
# Walk each clock from its port through clock gates and buffers to the flop pins.
proc sfe_clock_sinks {port} {
  set block [ord::get_db_block]
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $inst
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $flops
}

# FIRST SYNCHRONIZER STAGES
# A flop whose D comes straight from a port or from a flop of the other clock is
# a first stage. A chain never ends on one, since its output would then be
# sampled from a metastable stage.
proc sfe_first_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $domain_of [$driver getName]] &&
        [dict get $domain_of [$driver getName]] ne [dict get $domain_of [$inst getName]]} {
      return 1
    }
  }
  return 0
}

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

set core_flops [sfe_clock_sinks clk]
set ring_flops [sfe_clock_sinks ring_clk]
set domain_of {}
foreach inst $core_flops {
  dict set domain_of [$inst getName] clk
}
foreach inst $ring_flops {
  dict set domain_of [$inst getName] ring_clk
}
set unclocked 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
    utl::warn FLW 920 "scan flop [$inst getName] is reached by neither clock"
    incr unclocked
  }
}
if {$unclocked} {
  utl::error FLW 921 "$unclocked scan flops have no known clock"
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
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
set chain 0
foreach members $chains {
  set index [expr {[llength $members] - 1}]
  while {$index >= 0 && [sfe_first_stage [lindex $members $index] $domain_of]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 922 "chain $chain holds only synchronizer first stages"
  }
  set tail [lindex $members $index]
  set members [lreplace $members $index $index]
  lappend members $tail

  set input [$block findBTerm scan_in\[$chain\]]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $input connect $previous
  }
  foreach inst $members {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
      $enable disconnect
      $enable connect $scan_enable
    }
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The tie is removed once nothing else uses it.
  set output [$block findBTerm scan_out\[$chain\]]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $chain \
    [dict get $domain_of [[lindex $members 0] getName]] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
close $report
utl::info FLW 923 "stitched [llength $core_flops] clk and [llength $ring_flops] ring_clk flops into $chain chains"
