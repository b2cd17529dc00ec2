source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
set block [ord::get_db_block]

# PARASITICS
# Extracted parasitics are read for each corner, since one read_spef left
# fast-corner hold off by a few ps.
set spef $::env(RESULTS_DIR)/6_final.spef
if { $::env(TIMING_STAGE) eq "6_final" && [file exists $spef] } {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  # Clock wires as M5, as the tree step sized them.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# SLACK
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [expr { 1e12 * [sta::worst_slack_scene $scene max] }] [expr { 1e12 * [sta::worst_slack_scene $scene min] }]]
}
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# CLOCK TREE
foreach corner [sta::scenes] {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}

# CELLS
set cells 0
set fast 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr fast
  }
}
puts [format "cells %d, area %.0f um2, SLVT %d (%.1f%%)" $cells $area $fast [expr { 100.0 * $fast / $cells }]]
