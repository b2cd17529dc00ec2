# ROUTED REPAIR
# The fill stage starts from the saved detailed route, so the repair on
# extracted parasitics runs here, before the fillers go in. Only new and
# resized cells move.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extraction runs in a session of its own on a copy of the database,
# because extract_parasitics drops the detailed router's patch shapes from
# the wires it reads. Extracted in this session, the stage's database lost
# them and sign-off counted 13,257 M2 minimum-area and 8,172 corner-spacing
# markers (run row-signoff-5). The stage reads one SPEF for both corners
# unless each is named.
proc read_extracted_parasitics { name } {
  set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/$name.odb
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$name.spef
  write_db $::env(EXTRACT_DB)
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    [file normalize flow/common/extract.tcl] > $::env(LOG_DIR)/$name.log 2>@1
  file delete $::env(EXTRACT_DB)
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
  }
}

# The engine's port budgets count from the registers' mean clock arrival,
# which moves with the routed clock nets.
proc read_constraints { } {
  if { [info exists ::env(LAYOUT_SDC_FILE)] } {
    set ::clock_tree_built 1
    source $::env(LAYOUT_SDC_FILE)
    utl::info FLW 993 "Constraints read again from $::env(LAYOUT_SDC_FILE)."
  }
}

proc report_slack { step } {
  set setup 1.0
  set hold 1.0
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [expr { min($setup, [sta::worst_slack_scene $scene max]) }]
    set hold [expr { min($hold, [sta::worst_slack_scene $scene min]) }]
  }
  utl::info FLW 990 [format "%s: setup %.2f ps, hold %.2f ps." \
    $step [expr { $setup * 1e12 }] [expr { $hold * 1e12 }]]
  return [list $setup $hold]
}

read_constraints
read_extracted_parasitics 5_3_eco_before
lassign [report_slack "Detailed route, extracted"] setup hold
report_tns

# A detailed route that meets timing and the electrical limits is kept, since
# the repair below routes every net again.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
if { $setup >= 0.0 && $hold >= 0.0 && $slew_misses == 0 && $cap_misses == 0 } {
  utl::info FLW 989 "Routed repair skipped: no timing, slew or capacitance miss."
  return
}
utl::info FLW 988 "Routed repair: $slew_misses slew and $cap_misses capacitance misses."

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The saved guides give the incremental route its state. A full global route
# in their place gave every net new guides, and the detailed route that
# followed went to 884,682 violations (run row-route-13).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental

# PORT AND CLOCK PIN BUFFERS
# The route stage puts them in. What the extracted parasitics still show
# here is buffered the same way.
set clock_pin_bar 60.0
source flow/common/port_buffers.tcl

# A new clock pin buffer's nets have no parasitics until they are routed, so
# the registers behind it read their clock early here. Their hold is
# repaired with 15 ps more uncertainty than the SDC's 8 ps, because such a
# register read 15 ps less hold once routed (run row-repair-1).
if { [llength $buffered_clock_pins] > 0 } {
  set_clock_uncertainty -hold 23 $buffered_clock_pins
}

# REPAIR
# Setup is repaired by threshold swaps and sizing alone. Rebuffering stopped
# on a route tree that it could not build from the global routes (RSZ-0074),
# and pin swaps, cloning and buffer removal would change the pins of nets
# whose cells keep their master. With the flow's own move list the repair
# resized 85 cells and left setup where it was (run row-eco-3), so the
# threshold swaps come first. Registers keep their flavour, since a register
# swapped to SLVT launched a scan path that then missed hold (run
# row-eco-4). The stage drops the flow's hold margin, and hold inside a
# block reads a few ps worse in flat timing than alone, so the repair keeps
# 5 ps. Setup keeps 10 ps, since every net is routed again after the repair.
# The extracted parasitics stay in use: estimated from the saved guides,
# some nets' routes reached only part of their pins (RSZ-0074).
set hold_margin 5
repair_design -verbose
set registers [all_registers -cells]
set_dont_touch $registers
repair_timing -setup -setup_margin 10 -hold_margin $hold_margin -sequence "vt_swap,sizeup" -verbose
unset_dont_touch $registers
repair_timing -hold -hold_margin $hold_margin -verbose
if { [llength $buffered_clock_pins] > 0 } {
  unset_clock_uncertainty -hold $buffered_clock_pins
}

# LEGALIZATION
# Cells that kept their master are locked, so that the legalizer moves only
# the new and resized ones.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
# Every net is routed again, globally and then in detail. Kept wires with
# only the touched nets routed again went to 791,293 violations at 30% of
# the first pass, after 0 at 20% (run row-eco-1). With every wire routed
# again from the saved guides, the incremental route had sent new nets on
# detours across the crowded port edge (146 guide boxes for a 9 um net), and
# setup fell to -262 ps (run row-eco-2). The closing incremental route only
# keeps the router's state whole before the full route replaces it.
global_route -end_incremental -allow_congestion
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 992 "Routed repair: [llength $changed] cells new or resized, $rerouted nets routed again."
if { [env_var_exists_and_non_empty ECO_ROUTE_TCL] } {
  source $::env(ECO_ROUTE_TCL)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt \
  -congestion_iterations 30 -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log

read_constraints
read_extracted_parasitics 5_3_eco_after
report_slack "Routed repair, extracted"
report_tns
