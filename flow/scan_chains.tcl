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

proc sfe_clock_domains {} {
  set domain_of {}
  foreach clock {clk ring_clk} {
    foreach inst [sfe_clock_sinks $clock] {
      dict set domain_of [$inst getName] $clock
    }
  }
  set unclocked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
      utl::warn FLW 920 "scan flop [$inst getName] is reached by neither clock"
      incr unclocked
    }
  }
  if {$unclocked} {
    utl::error FLW 921 "$unclocked scan flops have no known clock"
  }
  return $domain_of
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

# PORT BUFFERS
# Once placement has buffered the ports, a chain enters behind the buffers of
# scan_in and leaves through the buffers in front of scan_out, so that both
# ports keep the one buffer that each of them must have.
proc sfe_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc sfe_scan_entry_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![sfe_is_buffer [lindex $loads 0]]} {
      return $net
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

# The walk back from scan_out stops at the first net that has other loads, so
# that a buffer shared with the last flop's own logic is never moved.
proc sfe_scan_exit_buffer {bterm} {
  set net [$bterm getNet]
  set found ""
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$found ne "" && $loads + [llength [$net getBTerms]] != 1} {
      return $found
    }
    if {$driver eq "" || ![sfe_is_buffer $driver]} {
      return $found
    }
    set found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# STITCH
# Chain k runs from scan_in[k] through its flops, SI to QN, to scan_out[k]. The
# RTL ties scan_out low, and the tie cell goes once nothing else uses it. The
# scan enable pins are tied to scan_en only when the chains are first stitched,
# since placement buffers that net afterwards.
proc sfe_stitch {chains domain_of report_path connect_enable} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set report [open $report_path w]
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
    if {[$input getNet] eq "NULL"} {
      $input connect [odb::dbNet_create $block scan_in\[$chain\]]
    }
    set previous [sfe_scan_entry_net $input]
    foreach inst $members {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set enable [$inst findITerm SE]
      if {$connect_enable && [$enable getNet] ne $scan_enable} {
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

    set output [$block findBTerm scan_out\[$chain\]]
    set exit [sfe_scan_exit_buffer $output]
    set tied ""
    if {$exit ne ""} {
      set pin [$exit findITerm A]
      $pin disconnect
      $pin connect $previous
    } else {
      set tied [$output getNet]
      $output disconnect
      $output connect $previous
    }
    if {$tied ne "" && $tied ne "NULL" && ![llength [$tied getBTerms]]} {
      set loads 0
      set ties {}
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        }
      }
      if {!$loads && [llength $ties] == [llength [$tied getITerms]]} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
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
}
