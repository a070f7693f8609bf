# LIBRARIES AND DESIGN
# One mode and one corner in a session, as sign-off times them.
set corner $::env(SFE_CORNER)
set mode $::env(SFE_MODE)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The clock gate's CLK to GCLK arcs hold the condition ENA or SE. Where SE is
# held at 1 the timer passes no rising edge through the gate and leaves every
# register behind it untimed (run r16, whose shift SDC held scan_en at 1: worst
# shift hold at SS 45.6 ps, where sign-off read 18.4 on a gated register). The
# sequential libraries are read from a run-time copy without the condition,
# deleted once read, so that no session depends on how its mode sets scan_en.
proc sfe_library {path} {
  if {![string match *SEQ_* $path]} {
    return $path
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set condition {when : "(ENA) + (!ENA * SE)";}
  if {[string first $condition $text] < 0} {
    error "no gate condition found in $path"
  }
  set channel [file tempfile copy sfe_seq.lib]
  puts -nonewline $channel [string map [list $condition {}] $text]
  close $channel
  return $copy
}
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib] {
    set library [sfe_library $nldm/asap7sc7p5t_$file]
    read_liberty $library
    if {[string match */sfe_seq* $library]} {
      file delete $library
    }
  }
}
read_liberty $nldm/fakeram_256x128.lib
read_db $::env(SFE_ODB)
read_spef $::env(SFE_SPEF)
set ::clock_tree_built 1
source constraints/$mode.sdc
# The SDC's port loads are timed only once the parasitics are read again.
read_spef $::env(SFE_SPEF)
