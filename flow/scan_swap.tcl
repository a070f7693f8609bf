# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt. Both store D and drive
# QN, so the function keeps its polarity. The cell is rebuilt under its own name
# because the scan twin has two pins more.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_(.*)$} [[$inst getMaster] getName] -> drive suffix]} continue
  set twin [$db findMaster SDFH${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDFL)} [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
utl::info FLW 910 "swapped $swapped flops for scan flops, [llength $left] registers left without scan"
foreach name $left {
  utl::warn FLW 911 "no scan twin: $name"
}
