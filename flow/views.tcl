# Each step runs in a session of its own. With several corners loaded, a
# timing model takes the slow corner's clock to output, and the constraints of
# two modes can't be unloaded from one session.
set step $::env(SFE_VIEW_STEP)
set views $::env(SFE_VIEWS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc read_corner_libraries {corner} {
  global lib_dir
  set process [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # FF SIMPLE has two dates. The older one is the platform's.
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  # The SRAM has a typical view only, which every corner reads.
  read_liberty $lib_dir/fakeram_256x128.lib
}

# LAYOUT VIEWS
if {$step eq "layout"} {
  read_db $::env(SFE_ODB)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/falcon_sfe.v
  write_abstract_lef $views/falcon_sfe.lef
}

# PARASITICS AND TIMING MODEL AT ONE CORNER
# The rules have one process corner, so every corner's SPEF is extracted with
# the same rules.
if {$step eq "corner"} {
  set corner $::env(SFE_VIEW_CORNER)
  read_corner_libraries $corner
  read_db $::env(SFE_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $views/falcon_sfe_$corner.spef
  read_spef $views/falcon_sfe_$corner.spef

  # write_timing_model counts the clock port's driving cell into every arc, so
  # the model is written from the functional constraints without any driving
  # cell. The top's own driver then counts once.
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  source constraints/func.sdc

  # The SDC picks its reference pins on these parasitics and then sets the
  # port loads, which are timed wrongly until the parasitics are read again.
  read_spef $views/falcon_sfe_$corner.spef
  write_timing_model -library_name falcon_sfe_$corner -cell_name falcon_sfe $views/falcon_sfe_$corner.lib
}

# MODE CONSTRAINTS AS SIGNED OFF
# Read on the slow corner's parasitics, so that the reference pins of the port
# budgets are those that sign-off picks.
if {$step eq "sdc"} {
  set mode $::env(SFE_VIEW_MODE)
  read_corner_libraries slow
  read_db $::env(SFE_ODB)
  read_spef $views/falcon_sfe_slow.spef
  set ::clock_tree_built 1
  source constraints/$mode.sdc
  write_sdc -no_timestamp $views/falcon_sfe_$mode.sdc
}
