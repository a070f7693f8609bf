# SPREAD NETS
# Repair judges slew at the driver. A strong driver at one end of a net whose
# loads are spread over the low layers leaves the far loads over the limit. A
# select net of r10 read 74 ps at its BUFx6f and 389 ps at its far loads on the
# global route. The scan enable of the way 2 channel read 561 ps at its far
# flops on the global route of r11's placement and 167 ps under the placement
# estimate, so the stages before routing cannot see it. Each such net
# is split here: its loads are halved along the longer side of their box until
# a part holds at most SFE_SPLIT_LOADS loads within SFE_SPLIT_SPAN um, and each
# part gets a buffer at its centre. A net whose loads form one part, far from
# its driver, gets a repeater halfway instead.
set slew_limit $::env(SFE_SPLIT_SLEW)
set split_cell $::env(SFE_SPLIT_BUFFER)
set split_count 0

proc sfe_load_box {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [sfe_pin_xy $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc sfe_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc sfe_split_parts {pins} {
  lassign [sfe_load_box $pins] x0 y0 x1 y1
  if {[llength $pins] <= $::env(SFE_SPLIT_LOADS) && max($x1 - $x0, $y1 - $y0) <= $::env(SFE_SPLIT_SPAN)} {
    return [list $pins]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [sfe_pin_xy $pin] $axis] $pin]
  }
  set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sfe_split_parts [lrange $sorted 0 [expr {$half - 1}]]] \
    [sfe_split_parts [lrange $sorted $half end]]]
}

proc sfe_spread_nets {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [sta::is_clock $pin]} continue
    set name [get_full_name $net]
    if {![dict exists $nets $name] || [lindex [dict get $nets $name] 1] < $slew} {
      dict set nets $name [list $net $slew]
    }
  }
  return $nets
}

# One pass only. After the incremental route the estimate still gave the new
# nets the slews of the nets that they came from, so a second pass in the same
# session only stacked repeaters (73 buffers where 33 served, and 8 ps more of
# setup lost on the r11 placement).
set nets [sfe_spread_nets $slew_limit]
set split_report [open $::env(REPORTS_DIR)/5_1_grt_split.txt w]
global_route -start_incremental
dict for {name entry} $nets {
  lassign $entry net slew
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set parts [sfe_split_parts $loads]
  puts $split_report [format "%-50s %4d loads  %6.1f ps  %d parts" $name [llength $loads] $slew [llength $parts]]
  if {[llength $parts] == 1} {
    if {![llength $drivers]} continue
    lassign [sfe_pin_xy [lindex $drivers 0]] dx dy
    lassign [sfe_load_box $loads] x0 y0 x1 y1
    set locations [list [list [expr {($dx + ($x0 + $x1) / 2) / 2}] [expr {($dy + ($y0 + $y1) / 2) / 2}]]]
  } else {
    set locations {}
    foreach part $parts {
      lassign [sfe_load_box $part] x0 y0 x1 y1
      lappend locations [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  foreach part $parts location $locations {
    incr split_count
    insert_buffer -buffer_cell $split_cell -load_pins $part -location $location \
      -buffer_name split_$split_count -net_name split_net_$split_count
  }
}
close $split_report
utl::info FLW 970 "[dict size $nets] nets with loads over [format %.0f $slew_limit] ps split by $split_count buffers"

# The split buffers add a stage to the nets that they cut, so timing is
# repaired again.
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
