# Column plan of the strip, west to east: ring column, the west ways, centre
# column, the east ways. Each way is a bank 0 SRAM (MY), its channel and a bank 1
# SRAM (R0). Distances in microns, from the core's lower left corner.
proc sfe_sram_master {} {
  return [[ord::get_db] findMaster fakeram_256x128]
}

proc sfe_srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {u_way\\?\[(\d+)\\?\]\.u_bank([01])} [$inst getName] -> way bank]} {
      utl::error FLW 901 "SRAM [$inst getName] does not name its way and bank"
    }
    dict set found $way $bank $inst
  }
  return $found
}

proc sfe_columns {core_width} {
  set master [sfe_sram_master]
  set sram_width [expr {[$master getWidth] / 1000.0}]
  set ways [dict size [sfe_srams]]
  set west_ways [expr {$ways / 2}]

  set free [expr {$core_width - 2 * $ways * $sram_width}]
  set ring $::env(SFE_RING_COLUMN_MIN)
  set rest [expr {$free - $ring}]
  set channel [expr {max($::env(SFE_CHANNEL_MIN), $rest * $::env(SFE_CHANNEL_SHARE) / $ways)}]
  set centre [expr {$rest - $ways * $channel}]
  if {$centre < $::env(SFE_CHANNEL_MIN)} {
    utl::error FLW 902 "core of $core_width um leaves a centre column of $centre um"
  }

  set x $ring
  set plan [dict create ring [list 0 $ring] ways $ways sram_width $sram_width channel $channel]
  for {set way 0} {$way < $ways} {incr way} {
    if {$way == $west_ways} {
      dict set plan centre [list $x [expr {$x + $centre}]]
      set x [expr {$x + $centre}]
    }
    dict set plan way $way bank0 $x
    dict set plan way $way channel [list [expr {$x + $sram_width}] [expr {$x + $sram_width + $channel}]]
    dict set plan way $way bank1 [expr {$x + $sram_width + $channel}]
    set x [expr {$x + 2 * $sram_width + $channel}]
  }
  return $plan
}
