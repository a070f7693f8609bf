# LIBRARIES AND DESIGN
# One mode and one corner in a session, as sign-off times them.
set corner $::env(SFE_CORNER)
set mode $::env(SFE_MODE)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$file
  }
}
read_liberty $nldm/fakeram_256x128.lib
read_db $::env(SFE_ODB)
read_spef $::env(SFE_SPEF)
set ::clock_tree_built 1
source constraints/$mode.sdc
