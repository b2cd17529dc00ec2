# CLOCK WIRES
# The tree is routed on M4 to M7. The platform estimates clock wires at
# 51 ohm/um, where M5 has 19, so the tree is sized against M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts SRAMs on the engines' macro tree, which clocks them
# well before the registers around them. Their clock pins leave the net here
# and join the register tree once it is built (clock_tree.tcl).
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

# ENGINE INSERTION DELAY
# The top's registers are balanced against an engine register: the engine's
# clock pin plus the insertion delay that its slow view gives (the mean of
# rise and fall on its longest clock tree path). A view written before the
# engine's tree is built has an unbuffered clock net there, several periods
# long, and its arcs assume an ideal clock at the pin. The engines are then
# balanced at their pins.
set view [open $::env(ROW_VIEWS)/cabac_row_slow.lib]
set text [read $view]
close $view
set clock_pin [string first {pin("core_clk")} $text]
set tree_path [string first max_clock_tree_path $text $clock_pin]
if { $clock_pin < 0 || $tree_path < 0
     || ![regexp {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [string range $text $tree_path end] -> rise]
     || ![regexp {cell_fall\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [string range $text $tree_path end] -> fall] } {
  utl::error FLW 941 "No clock tree path on core_clk in the engine's slow view."
}
set ::engine_insertion [expr { ($rise + $fall) / 2.0 }]
set period [get_property [get_clocks core_clk] period]

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
if { $::engine_insertion <= $period } {
  utl::info FLW 943 [format "Engine insertion delay %.1f ps from its slow view." $::engine_insertion]
  return
}
set ::engine_insertion 0.0
lappend ::env(CTS_ARGS) -no_insertion_delay
utl::warn FLW 942 [format "Engine view has no built clock tree (%.0f ps at its longest); engines balanced at their pins." \
  [expr { ($rise + $fall) / 2.0 }]]

# ENGINE CLOCK DRIVERS
# Such a view also carries the engine's whole clock net on its pin (about
# 340 fF). Each engine pin then gets a BUFx24 of its own in the vertical arm
# beside the pin, so that the tree sees one buffer input there and no
# register shares a net with the engine.
set driver_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set offset [ord::microns_to_dbu 1.0]
set arm_west [expr { [[[$block findInst u_row0] getBBox] xMax] + $offset }]
set arm_east [expr { [[[$block findInst u_row1] getBBox] xMin] - $offset - [$driver_master getWidth] }]
foreach engine [$block getInsts] {
  if { [[$engine getMaster] getName] ne "cabac_row" } {
    continue
  }
  set name [$engine getName]
  set pin [$engine findITerm core_clk]
  set root [$pin getNet]
  set box [$engine getBBox]
  lassign [list [expr { ([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2 }] \
    [expr { ([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2 }]] x y
  if { $y <= [$box yMin] } {
    set y [expr { [$box yMin] - $offset - [$driver_master getHeight] }]
  } elseif { $y >= [$box yMax] } {
    set y [expr { [$box yMax] + $offset }]
  } elseif { $x <= [$box xMin] } {
    set x [expr { [$box xMin] - $offset - [$driver_master getWidth] }]
  } else {
    set x [expr { [$box xMax] + $offset }]
  }
  set x [expr { min(max($x, $arm_west), $arm_east) }]
  set driver [odb::dbInst_create $block $driver_master ${name}_clock_driver]
  set net [odb::dbNet_create $block ${name}_core_clk]
  $pin disconnect
  $pin connect $net
  [$driver findITerm A] connect $root
  [$driver findITerm Y] connect $net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}
global_connect
