# CLOCK WIRES
# The tree is routed on M4 to M7. The platform estimates clock wires at
# 51 ohm/um, where M5 has 19, so the tree is sized against M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree, which clocks them well before
# the registers around them. Their clock pins leave the net here and join
# the register tree once it is built (clock_tree.tcl).
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}
utl::info FLW 940 "[llength $::sram_clocks] SRAM clock pins held off the tree."

# ENGINE CLOCK PINS
# The engines get their own trunk down the vertical arm after the tree is
# built (clock_trunk.tcl). Left on the net, they joined the clock gates on
# the builder's macro tree, which placed every gate 560 ps late to match the
# engines' insertion delay and spread the top's registers from 408 to
# 1,042 ps (run top-cts-2).
set ::engine_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "cabac_row" } {
    set pin [$inst findITerm core_clk]
    lappend ::engine_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}
if { [llength $::engine_clocks] != 4 } {
  utl::error FLW 952 "Found [llength $::engine_clocks] engine clock pins, not 4."
}
utl::info FLW 953 "4 engine clock pins held off the tree."

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
