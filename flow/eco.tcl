source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
set step $::env(SFE_ECO_STEP)
load_design [expr {$step eq "buffers" ? "5_3_fillcell.odb" : "5_4_eco_buffered.odb"}] 5_route.sdc
set block [ord::get_db_block]
set swap_file $::env(RESULTS_DIR)/5_4_eco_swaps.txt
set buffer_file $::env(RESULTS_DIR)/5_4_eco_buffers.txt
set report_stem [dict get {buffers 5_4_eco swaps 5_6_eco_swaps apply 5_6_eco_swaps} $step]

# The ECO runs in four sessions, since extraction strips the router's patch
# wires from a database, so that a session that extracts is never written.
# The first extracts the routed block, repairs by Vt swaps and lists the hold
# buffers that swaps leave to do. The second (eco_route.tcl) places the
# buffers and routes the block again. The third extracts that and lists the
# swaps on the final wires, and the fourth applies them. A swap keeps the
# outline and pins of the cell, so every wire stays valid.

# The global router must be tracking changes, or a swap crashes in its callback.
# Its incremental run is never ended, because ending it strips the wires of
# every net on a swapped cell.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

if {$step in {buffers swaps}} {
  set ::clock_tree_built 1
  source $::env(SFE_FLOW_SDC)
  set report [open $::env(REPORTS_DIR)/$report_stem.txt w]

  # EXTRACTED PARASITICS
  # Each corner reads the extracted parasitics on its own, as in the final report.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }

  # The port budgets count from a register that the SDC picks at the mean
  # arrival, which it can only pick on these parasitics. Read before them, the
  # session timed hold from scan_in[6] at SS at +23.8 ps where sign-off read
  # -7.8 ps (r19). The port loads are timed wrongly until the parasitics are
  # read once more.
  source $::env(SFE_FLOW_SDC)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }

  proc sfe_slack {report label} {
    foreach corner $::env(CORNERS) {
      puts $report [format "%-7s %-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $label $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    flush $report
  }
  sfe_slack $report before

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
  }

  proc sfe_pin_slack {name property} {
    set value [get_property [sta::find_pin $name] $property]
    return [expr {[string is double -strict $value] ? $value : 1e9}]
  }

  # Hold floors of the swap steps: 5 ps at each corner, or the worst hold
  # where it was lower.
  proc sfe_hold_floors {} {
    set floors {}
    foreach corner $::env(CORNERS) {
      dict set floors $corner [expr {min([sta::worst_slack -corner $corner -min], 5.0)}]
    }
    return $floors
  }
  proc sfe_hold_kept {floors} {
    foreach corner $::env(CORNERS) {
      if {[sta::worst_slack -corner $corner -min] < [dict get $floors $corner]} {
        return 0
      }
    }
    return 1
  }

  set setup_floor $::env(SFE_ECO_SETUP_MARGIN)

  # FLAVOR SWAPS
  repair_timing -setup -setup_margin $::env(SFE_ECO_SETUP_MARGIN) -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp

  # CLOCK GATE FLAVOR
  # Flavor swaps change the cells of a path but never the clock gate at its
  # end. The gates behind ev_ready have their enable 470 ps into the cycle and
  # a setup of 67 ps in RVT against 37 ps in SLVT at SS. A gate whose enable
  # is under the setup margin is tried in SLVT and kept when that enable's
  # slack rises, setup WNS at SS does not fall and hold at both corners stays
  # above 5 ps, or where it was lower, no lower. A full update confirms the set.
  set db [ord::get_db]
  set gate_setup [sta::worst_slack -corner slow -max]
  set gate_hold [sfe_hold_floors]
  set gate_swaps {}
  foreach inst [$block getInsts] {
    set old [$inst getMaster]
    if {![regexp {^(ICG.*_ASAP7_75t_)(R|L)$} [$old getName] -> stem]} continue
    set enable "[$inst getName]/ENA"
    set slack [sfe_pin_slack $enable slack_max]
    if {$slack >= $::env(SFE_ECO_SETUP_MARGIN)} continue
    set new [$db findMaster ${stem}SL]
    if {$new eq "NULL"} continue
    set setup [sta::worst_slack -corner slow -max]
    $inst swapMaster $new
    set keep [expr {[sfe_pin_slack $enable slack_max] > $slack && [sta::worst_slack -corner slow -max] >= $setup}]
    if {![sfe_hold_kept $gate_hold]} {
      set keep 0
    }
    if {$keep} {
      lappend gate_swaps [list $inst $old [format %.1f $slack]]
    } else {
      $inst swapMaster $old
    }
  }
  sta::delays_invalid
  set held [expr {[sta::worst_slack -corner slow -max] >= $gate_setup}]
  if {![sfe_hold_kept $gate_hold]} {
    set held 0
  }
  if {![llength $gate_swaps]} {
    puts $report "no clock gate swapped to SLVT"
  } elseif {$held} {
    foreach entry $gate_swaps {
      lassign $entry inst old slack
      puts $report [format "clock gate %s swapped to SLVT, enable setup %s ps before, %.1f ps after" [$inst getName] \
        $slack [sfe_pin_slack "[$inst getName]/ENA" slack_max]]
    }
  } else {
    foreach entry $gate_swaps {
      lassign $entry inst old
      $inst swapMaster $old
    }
    sta::delays_invalid
    puts $report "[llength $gate_swaps] clock gate swaps undone, since the full update did not confirm them"
  }

  # INSERTION
  # The trunk's wire sets most of the insertion, and the trunk's BUFx24 drive
  # that wire. Where the registers' mean arrival at SS is over
  # SFE_ECO_INSERTION, the trunk is tried one level at a time from the root
  # down in the next faster flavor, a whole level at once so that its branches
  # stay even. A level is kept when the mean falls, setup WNS at SS stays at
  # the margin or where it was, and hold at both corners at 5 ps or where it
  # was. This step and the next move clock arrivals, so they come before the
  # balance buffer and hold steps.
  set skip [::clock_arrival::macros]
  proc sfe_register_mean {corner skip} {
    dict for {clock pins} [::clock_arrival::latencies $skip] {
      if {$clock ne "clk"} continue
      set total 0.0
      dict for {pin corners} $pins {
        set total [expr {$total + [dict get $corners $corner]}]
      }
      return [expr {$total / [dict size $pins] * 1e12}]
    }
    error "no register of clk"
  }
  set insertion_max $::env(SFE_ECO_INSERTION)
  set insertion_before [sfe_register_mean slow $skip]
  set mean $insertion_before
  set trunk_setup [sta::worst_slack -corner slow -max]
  set trunk_hold [sfe_hold_floors]
  set trunk_swaps {}
  foreach level {clk_root clk_trunk_1_* clk_trunk_2_* clk_tap_*} {
    foreach flavor {L SL} {
      if {$mean <= $insertion_max} break
      set swapped {}
      foreach inst [$block getInsts] {
        if {![string match $level [$inst getName]]} continue
        set old [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$old getName] -> stem vt]} continue
        if {$vt eq $flavor} continue
        set new [$db findMaster ${stem}$flavor]
        if {$new eq "NULL"} continue
        $inst swapMaster $new
        lappend swapped [list $inst $old]
      }
      if {![llength $swapped]} continue
      set new_mean [sfe_register_mean slow $skip]
      if {$new_mean < $mean && [sta::worst_slack -corner slow -max] >= min($trunk_setup, $setup_floor)
          && [sfe_hold_kept $trunk_hold]} {
        set mean $new_mean
        lappend trunk_swaps [list $level $flavor [llength $swapped]]
      } else {
        foreach entry $swapped {
          lassign $entry inst old
          $inst swapMaster $old
        }
      }
    }
  }
  sta::delays_invalid
  if {$insertion_before <= $insertion_max} {
    puts $report [format "registers' mean %.1f ps at SS, within %.0f ps, trunk kept" $insertion_before $insertion_max]
  } else {
    puts $report [format "registers' mean %.1f ps at SS before, %.1f ps after, trunk levels swapped: %s" \
      $insertion_before [sfe_register_mean slow $skip] [expr {[llength $trunk_swaps] ? $trunk_swaps : "none"}]]
  }

  # LATE PORT REGISTERS
  # The balance pads early groups only, so a group that routing made late
  # keeps its port registers behind the mean arrival that the port budgets
  # count from. For each port register more than SFE_ECO_PORT_LATE after the
  # mean at SS or FF, the clock cells between it and the shared trunk are tried
  # in SLVT from the register up, one at a time, until it is within that
  # distance. A swap of a whole balance chain can overshoot, so it is kept when
  # the register's larger distance from the mean falls, setup WNS at SS stays at
  # the margin or where it was, and hold at both corners at 5 ps or where it
  # was. The mean is taken once, since a few swaps barely move it.
  set port_late $::env(SFE_ECO_PORT_LATE)
  set port_registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    if {$clock ni {"" NULL} && [get_name $clock] eq "clk" && ![$path is_path_delay]} {
      dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set clock [get_property $path startpoint_clock]
    set start [get_property $path startpoint]
    if {$clock ni {"" NULL} && [get_name $clock] eq "clk" && ![get_property $start is_port] && ![$path is_path_delay]} {
      dict set port_registers [get_full_name [get_cells -of_objects $start]]/CLK 1
    }
  }
  set port_mean {}
  dict for {clock pins} [::clock_arrival::latencies $skip] {
    if {$clock ne "clk"} continue
    foreach corner {slow fast} {
      set total 0.0
      dict for {pin corners} $pins {
        set total [expr {$total + [dict get $corners $corner]}]
      }
      dict set port_mean $corner [expr {$total / [dict size $pins] * 1e12}]
    }
  }
  # A register's arrival less the mean at SS and FF, or nothing for a pin
  # that the mean leaves out, such as an SRAM's clock.
  proc sfe_port_lateness {name means} {
    # The arrivals are read from the path search, which only a slack query
    # brings up to date after a swap.
    sta::worst_slack_cmd max
    set pin [get_pins $name]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      return {}
    }
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $found clk]} {
      return {}
    }
    set corners [dict get $found clk]
    return [list [expr {[dict get $corners slow] * 1e12 - [dict get $means slow]}] \
      [expr {[dict get $corners fast] * 1e12 - [dict get $means fast]}]]
  }
  proc sfe_clock_cells {name} {
    set cells {}
    set clock [[sta::sta_to_db_pin [get_pins $name]] getNet]
    while {$clock ne "NULL"} {
      set driver [$clock getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[regexp {^clk_(tap|trunk|root)} [$inst getName]]} break
      lappend cells $inst
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL"} break
      set clock [$input getNet]
    }
    return $cells
  }
  set late {}
  foreach name [dict keys $port_registers] {
    set lateness [sfe_port_lateness $name $port_mean]
    if {![llength $lateness]} continue
    lassign $lateness slow fast
    if {max($slow, $fast) > $port_late} {
      dict set late $name [list $slow $fast]
    }
  }
  set port_setup [sta::worst_slack -corner slow -max]
  set port_hold [sfe_hold_floors]
  set port_swaps {}
  dict for {name entry} $late {
    foreach inst [sfe_clock_cells $name] {
      lassign [sfe_port_lateness $name $port_mean] slow fast
      set distance [expr {max(abs($slow), abs($fast))}]
      if {$distance <= $port_late} break
      set old [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$old getName] -> stem]} continue
      set new [$db findMaster ${stem}SL]
      if {$new eq "NULL"} continue
      $inst swapMaster $new
      lassign [sfe_port_lateness $name $port_mean] new_slow new_fast
      set keep [expr {max(abs($new_slow), abs($new_fast)) < $distance
        && [sta::worst_slack -corner slow -max] >= min($port_setup, $setup_floor)}]
      if {![sfe_hold_kept $port_hold]} {
        set keep 0
      }
      if {$keep} {
        lappend port_swaps [list $inst $old]
      } else {
        $inst swapMaster $old
      }
    }
  }
  sta::delays_invalid
  set held [expr {[sta::worst_slack -corner slow -max] >= min($port_setup, $setup_floor)}]
  if {![sfe_hold_kept $port_hold]} {
    set held 0
  }
  if {!$held} {
    foreach entry $port_swaps {
      lassign $entry inst old
      $inst swapMaster $old
    }
    sta::delays_invalid
    puts $report "[llength $port_swaps] clock cell swaps for late port registers undone, since the full update did not confirm them"
  } else {
    puts $report [format "%d port registers more than %.0f ps after the mean (%.1f ps at SS, %.1f ps at FF), %d clock cells swapped to SLVT" \
      [dict size $late] $port_late [dict get $port_mean slow] [dict get $port_mean fast] [llength $port_swaps]]
    dict for {name entry} $late {
      puts $report [format "  %-60s %5.1f / %5.1f ps before, %5.1f / %5.1f ps after" $name {*}$entry \
        {*}[sfe_port_lateness $name $port_mean]]
    }
  }

  # CLOCK BUFFER FLAVOR
  # A path that flavor swaps cannot close is most often launched from a group
  # that the balance delayed. Its balance buffers are tried one at a time in
  # SLVT, which moves the launch earlier without a new cell or wire. A swap is
  # kept when setup WNS at SS improves and hold at both corners stays above
  # 5 ps, or where it was lower, no lower. The running worst slack can go stale over
  # swaps and swaps back, so the result is timed again in full and dropped
  # if it is not better.
  proc sfe_clock_balance {start} {
    set found {}
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL" || $iterm eq ""} {
      return $found
    }
    set clock [[$iterm getInst] findITerm CLK]
    while {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      set driver [[$clock getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match clk_balance_* [$inst getName]]} {
        lappend found $inst
      }
      set clock [$inst findITerm A]
      if {$clock eq "NULL"} {
        set clock [$inst findITerm CLK]
      }
    }
    return $found
  }

  # A path's pins run from its endpoint back to its clock source. The data
  # part ends at the launching flop's clock pin, or at an input port.
  proc sfe_path_parts {path_end} {
    set pins [[$path_end path] pins]
    set data {}
    set launch ""
    foreach pin [lrange $pins 1 end] {
      if {[get_property $pin direction] eq "input" && [string match */CLK [get_full_name $pin]]} {
        set launch $pin
        break
      }
      lappend data $pin
    }
    return [list [lindex $pins 0] $data $launch]
  }

  set setup_before [sta::worst_slack -corner slow -max]
  set hold_floor [sfe_hold_floors]

  # Paths are gone once a swap updates the timing, so the buffers are listed first.
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    set launch [lindex [sfe_path_parts $path_end] 2]
    if {$launch eq ""} continue
    foreach inst [sfe_clock_balance $launch] {
      if {[lsearch -exact $candidates $inst] < 0} {
        lappend candidates $inst
      }
    }
  }
  set clock_swaps {}
  foreach inst $candidates {
    set old [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$old getName] -> stem]} continue
    set new [$db findMaster ${stem}SL]
    if {$new eq "NULL"} continue
    set setup [sta::worst_slack -corner slow -max]
    $inst swapMaster $new
    set keep [expr {[sta::worst_slack -corner slow -max] > $setup}]
    if {![sfe_hold_kept $hold_floor]} {
      set keep 0
    }
    if {$keep} {
      lappend clock_swaps [list $inst $old]
    } else {
      $inst swapMaster $old
    }
  }
  sta::delays_invalid
  set held 1
  if {![llength $clock_swaps]} {
    # Nothing was swapped, so there is nothing for the full update to confirm.
  } elseif {[sta::worst_slack -corner slow -max] <= $setup_before} {
    set held 0
  }
  if {![sfe_hold_kept $hold_floor]} {
    set held 0
  }
  if {!$held} {
    foreach entry $clock_swaps {
      lassign $entry inst old
      $inst swapMaster $old
    }
    sta::delays_invalid
  }
  if {![llength $clock_swaps]} {
    puts $report "no balance buffer swapped to SLVT"
  } elseif {$held} {
    puts $report "[llength $clock_swaps] balance buffers swapped to SLVT"
  } else {
    puts $report "[llength $clock_swaps] balance buffer swaps undone, since the full update did not confirm them"
  }

  # HOLD BY FLAVOR
  # Detailed routing left five hold misses at FF in r13, to -3.0 ps, where
  # global route had +15 ps. Each endpoint under SFE_ECO_HOLD_MARGIN at either
  # corner has the cells of its shortest path tried in the next slower flavor,
  # from the endpoint back, one at a time. A swap is kept when the endpoint's
  # hold improves and the setup slack through the cell stays above
  # SFE_ECO_SETUP_MARGIN or what it was. A full update then confirms the set.
  # The worst of r13 ran through RVT cells only, from a group whose clock
  # arrived 83 ps ahead of the capturing group's at FF.
  set hold_margin $::env(SFE_ECO_HOLD_MARGIN)
  proc sfe_worst_hold {} {
    set worst 1e9
    foreach corner $::env(CORNERS) {
      set worst [expr {min($worst, [sta::worst_slack -corner $corner -min])}]
    }
    return $worst
  }
  set hold_before [sfe_worst_hold]
  set setup_before [sta::worst_slack -corner slow -max]

  # Paths are gone once a swap updates the timing, so cells are listed first.
  set misses {}
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
      lassign [sfe_path_parts $path_end] end_pin data
      set end_iterm [sta::sta_to_db_pin $end_pin]
      if {$end_iterm eq "NULL" || $end_iterm eq ""} continue
      set endpoint "[[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName]"
      if {[dict exists $misses $endpoint]} continue
      set cells {}
      foreach pin $data {
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        lappend cells [$iterm getInst]
      }
      dict set misses $endpoint [list $cells [sfe_clock_balance $end_pin]]
    }
  }

  set hold_swaps {}
  dict for {endpoint entry} $misses {
    lassign $entry cells balance
    foreach inst $cells {
      if {[sfe_pin_slack $endpoint slack_min] >= $hold_margin} break
      set old [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$old getName] -> stem vt]} continue
      set new [$db findMaster ${stem}[expr {$vt eq "SL" ? "L" : "R"}]]
      if {$new eq "NULL"} continue
      set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        string cat [$inst getName] / [[$iterm getMTerm] getName]
      }]
      set hold [sfe_pin_slack $endpoint slack_min]
      set setup [tcl::mathfunc::min {*}[lmap name $outputs {sfe_pin_slack $name slack_max}]]
      $inst swapMaster $new
      set new_setup [tcl::mathfunc::min {*}[lmap name $outputs {sfe_pin_slack $name slack_max}]]
      if {[sfe_pin_slack $endpoint slack_min] > $hold && $new_setup >= min($setup, $setup_floor)} {
        lappend hold_swaps [list $inst $old]
      } else {
        $inst swapMaster $old
      }
    }

    # Paths of RVT cells only are left to the capture clock. A faster balance
    # buffer ahead of the capturing group moves its edge earlier, which the
    # group's own launch paths must afford in hold and its capture paths in
    # setup.
    foreach inst $balance {
      if {[sfe_pin_slack $endpoint slack_min] >= $hold_margin} break
      set old [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$old getName] -> stem]} continue
      set new [$db findMaster ${stem}SL]
      if {$new eq "NULL"} continue
      set hold [sfe_pin_slack $endpoint slack_min]
      set worst_hold [sfe_worst_hold]
      $inst swapMaster $new
      if {[sfe_pin_slack $endpoint slack_min] > $hold && [sfe_worst_hold] >= min($worst_hold, $hold)
          && [sta::worst_slack -corner slow -max] >= min($setup_before, $setup_floor)} {
        lappend hold_swaps [list $inst $old]
      } else {
        $inst swapMaster $old
      }
    }
  }
  sta::delays_invalid
  if {![llength $hold_swaps]} {
    puts $report "no cell swapped to a slower flavor for hold"
  } elseif {[sfe_worst_hold] <= $hold_before || [sta::worst_slack -corner slow -max] < min($setup_before, $setup_floor)} {
    foreach entry $hold_swaps {
      lassign $entry inst old
      $inst swapMaster $old
    }
    sta::delays_invalid
    puts $report "[llength $hold_swaps] hold swaps undone, since the full update did not confirm them"
  } else {
    puts $report "[llength $hold_swaps] cells swapped to a slower flavor for hold"
  }

  # SLEW BY FLAVOR
  # Routing lengthens a few long nets past the slew that repair left. The
  # driver of each pin over SFE_ECO_SLEW is tried in the next faster flavor,
  # and kept where the pin's slew falls and hold stays at the margin or
  # where it was.
  set slew_limit $::env(SFE_ECO_SLEW)
  set slew_swaps 0
  set slow_pins {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $slew_limit && ![sta::is_clock $pin]} {
      lappend slow_pins [get_full_name $pin]
    }
  }
  foreach name $slow_pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction==output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set old [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$old getName] -> stem vt]} continue
      set new [$db findMaster ${stem}[expr {$vt eq "R" ? "L" : "SL"}]]
      if {$new eq "NULL"} continue
      set slew [get_property [get_pins $name] slew_max]
      set worst_hold [sfe_worst_hold]
      $inst swapMaster $new
      if {[get_property [get_pins $name] slew_max] < $slew && [sfe_worst_hold] >= min($worst_hold, $hold_margin)} {
        incr slew_swaps
      } else {
        $inst swapMaster $old
      }
    }
  }
  sta::delays_invalid
  set worst_slew 0.0
  foreach name $slow_pins {
    set worst_slew [expr {max($worst_slew, [get_property [get_pins $name] slew_max])}]
  }
  puts $report [format "%d pins over %.0f ps of slew, %d drivers swapped to a faster flavor; worst of those pins now %.1f ps" \
    [llength $slow_pins] $slew_limit $slew_swaps $worst_slew]

  set swaps [open $swap_file w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      utl::error FLW 960 "the ECO added $name"
    }
    if {[dict get $before $name] ne [$inst getMaster]} {
      puts $swaps [list $name [[$inst getMaster] getName]]
    }
  }
  close $swaps
  if {[dict size $before] != [llength [$block getInsts]]} {
    utl::error FLW 963 "the ECO removed cells"
  }
  sfe_slack $report after
  if {$step eq "swaps"} {
    close $report
    report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/${report_stem}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/${report_stem}_hold.rpt
    exit
  }

  # HOLD BUFFERS
  # What swaps leave under the hold margin gets a buffer, placed and routed in
  # the next session. It goes on the input pin nearest the endpoint along the
  # shortest path whose paths keep the setup margin with it, or what they had
  # where that was less, since the short and long paths of an arithmetic
  # endpoint often part a few gates back. The buffer's nets have no
  # parasitics here, which is early for hold by a short wire. One endpoint
  # takes at most SFE_ECO_HOLD_BUFFERS_MAX buffers.
  source [file join $flow_dir eco_buffer.tcl]
  proc sfe_remove_buffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  set ends {}
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [$path_end pin]
      if {[sta::sta_to_db_pin $pin] in {"" NULL}} {
        puts $report "hold at port [get_full_name $pin] is [format %.1f [sfe_pin_slack [get_full_name $pin] slack_min]] ps and is left to the tree"
        continue
      }
      dict set ends [get_full_name $pin] 1
    }
  }
  set buffers {}
  foreach name [dict keys $ends] {
    set added 0
    while {$added < $::env(SFE_ECO_HOLD_BUFFERS_MAX) && [sfe_pin_slack $name slack_min] < $hold_margin} {
      set hold [sfe_pin_slack $name slack_min]
      lassign [sfe_path_parts [lindex [find_timing_paths -to [get_pins $name] -path_delay min] 0]] end_pin data
      set loads [list $name]
      foreach pin $data {
        if {[get_property $pin direction] eq "input" && [sta::sta_to_db_pin $pin] ni {"" NULL}} {
          lappend loads [get_full_name $pin]
        }
      }
      set placed 0
      foreach load $loads {
        set setup_floor [expr {min([sfe_pin_slack $load slack_max], $::env(SFE_ECO_SETUP_MARGIN))}]
        set box [[[sta::sta_to_db_pin [get_pins $load]] getInst] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        set inst [sfe_hold_buffer [get_pins $load] $location [llength $buffers]]
        if {[sfe_pin_slack $load slack_max] >= $setup_floor && [sfe_pin_slack $name slack_min] > $hold} {
          lappend buffers [list $load $::env(SFE_ECO_HOLD_BUFFER) $location]
          set placed 1
          break
        }
        sfe_remove_buffer $inst
      }
      if {!$placed} break
      incr added
    }
    puts $report [format "%-60s %d buffers, hold %6.1f ps, setup %6.1f ps" $name $added \
      [sfe_pin_slack $name slack_min] [sfe_pin_slack $name slack_max]]
  }
  set out [open $buffer_file w]
  foreach entry $buffers {
    puts $out $entry
  }
  close $out
  puts $report "[llength $buffers] hold buffers listed for [dict size $ends] endpoints under $hold_margin ps"
  sfe_slack $report buffers
  close $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/${report_stem}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/${report_stem}_hold.rpt
  exit
}

# APPLY THE SWAPS
set db [ord::get_db]
set swapped 0
set swaps [open $swap_file]
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set new [$db findMaster $master_name]
  if {$inst eq "NULL" || $new eq "NULL"} {
    utl::error FLW 964 "swap of $name to $master_name names nothing in the database"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 961 "$name would change outline from [$old getName] to $master_name"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL" || [[$mterm getBBox] xMin] != [[$other getBBox] xMin] || [[$mterm getBBox] yMin] != [[$other getBBox] yMin]
        || [[$mterm getBBox] xMax] != [[$other getBBox] xMax] || [[$mterm getBBox] yMax] != [[$other getBBox] yMax]} {
      utl::error FLW 962 "$name would change pin [$mterm getName] from [$old getName] to $master_name"
    }
  }
  $inst swapMaster $new
  incr swapped
}
close $swaps
set report [open $::env(REPORTS_DIR)/$report_stem.txt a]
puts $report "$swapped cells swapped to another Vt flavor; no cell added, moved or rerouted"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
