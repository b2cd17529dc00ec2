source $::env(SCRIPTS_DIR)/load.tcl
load_design ../timing_eco/6_final.odb ../timing_eco/6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# ROUTED SLEW ECO
# After the threshold swaps of the routed timing ECO (routed_eco.tcl), the
# pins still over the slew limit at the slow corner sat on one net of the
# syntax writer: a BUFx6f in SLVT with 111 loads over 37 um, 391 ps against
# 320 (run top-route-15). No threshold swap mends that. Each buffer that
# drives such a net gets a twin beside its far loads: the twin takes the
# buffer's input net and the half of the loads farther from the buffer, so
# that every load keeps its logic depth. Only the twin moves in the
# legalization, and only the nets on the buffer and its twin are routed
# again; every other wire stays as routed.

foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/../timing_eco/6_final.spef
}
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc report_slack { step } {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    utl::info FLW 954 [format "%s, %s: setup %.2f ps, hold %.2f ps." $step $corner \
      [expr { 1e12 * [sta::worst_slack_scene $scene max] }] \
      [expr { 1e12 * [sta::worst_slack_scene $scene min] }]]
  }
}
report_slack "Routed timing ECO"

proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return $pins
}

# NETS TO SPLIT
# A net is split when it has a pin over the limit, at least 16 loads and a
# buffer as its driver. Any other violator is counted and left.
set split [dict create]
set left 0
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    incr left
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [$net getFirstOutput]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $driver == "NULL" || $loads < 16 || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    incr left
    continue
  }
  dict set split [$net getName] $net
}
utl::info FLW 955 "[dict size $split] nets to split, $left pins over the slew limit on other nets."
if { [dict size $split] == 0 } {
  utl::error FLW 939 "Routed slew ECO: no net to split."
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.0
read_guides $::env(RESULTS_DIR)/../base/route.guide
global_route -start_incremental

# TWINS
# The loads are ordered along the longer side of their box, and the half
# farther from the buffer goes to the twin, which stands at that half's
# centre.
set rerouted [dict create]
set twins {}
set index 0
dict for { name net } $split {
  set driver [[$net getFirstOutput] getInst]
  set input NULL
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    }
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set loads [lsort -real -index $axis $loads]
  lassign [$driver getLocation] dx dy
  set here [expr { $axis == 1 ? $dx : $dy }]
  set half [expr { [llength $loads] / 2 }]
  set low [lrange $loads 0 [expr { $half - 1 }]]
  set high [lrange $loads $half end]
  set low_mid [lindex [lindex $low [expr { [llength $low] / 2 }]] $axis]
  set high_mid [lindex [lindex $high [expr { [llength $high] / 2 }]] $axis]
  set far [expr { abs($low_mid - $here) > abs($high_mid - $here) ? $low : $high }]
  set sx 0
  set sy 0
  foreach load $far {
    set sx [expr { $sx + [lindex $load 1] }]
    set sy [expr { $sy + [lindex $load 2] }]
  }
  set twin [odb::dbInst_create $block [$driver getMaster] slew_eco_twin_$index]
  set twin_net [odb::dbNet_create $block slew_eco_net_$index]
  incr index
  foreach iterm [$twin getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $twin_net
    }
  }
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation [expr { $sx / [llength $far] }] [expr { $sy / [llength $far] }]
  $twin setPlacementStatus PLACED
  lappend twins $twin
  foreach n [list $input $net $twin_net] {
    dict set rerouted [$n getName] $n
  }
  utl::info FLW 981 [format "%s (%s, %d loads): %d loads to %s." $name [[$driver getMaster] getName] \
    [llength $loads] [llength $far] [$twin getName]]
}
global_connect

# LEGALIZATION
# Cells that were there before are locked, so that only the twins move.
# Each twin keeps a free site on either side.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances [lmap inst $twins { get_cells [$inst getName] }] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
dict for { name net } $rerouted {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 982 "Routed slew ECO: [llength $twins] buffers added, [dict size $rerouted] nets routed again."
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/6_1_slew_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_slew_eco_drc.rpt -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_slew_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_1_slew_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../timing_eco/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
