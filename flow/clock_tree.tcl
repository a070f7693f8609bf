# CLOCK WIRES
# The tree routes its trunk and branches on M5 and above, so it is estimated at
# M5's resistance and not at the platform's average clock wire.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock net here and are hung
# on the register tree once it is built.
set ::sfe_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set ::sfe_sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 940 "[dict size $::sfe_sram_clocks] SRAM clock pins taken off the clock net for the tree"


# CHANNEL REGIONS
# The regions have placed the way logic in its channels. Clock and repair
# buffers from here on join no group and must be free to use the channels, so
# the regions are removed before the tree.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
