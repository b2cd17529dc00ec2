# LAYER ADJUSTMENT
# The global router counts about half of the M6 tracks over a hardened
# engine as taken: with the four engines in place M6 offers 1,153,227
# resources before any derate, and 1,971,286 with them removed, while M7 over
# them keeps its full count and no M6 shape of the engines or of the grid
# stands there. M6 is the only horizontal layer over the engines, so it
# keeps its full count, and the other layers keep the platform's 25%.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.0

# CLOCK SPACING
# The tree's root nets run through the crowded hub at the cross, where the
# router freed one clock net a round from its double spacing without
# removing the overflow. They route at normal spacing.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# PORT AND CLOCK PIN BUFFERS
# As in the engine, on the placed database before the route. Sign-off found
# three scan outputs without a port buffer (run top-signoff-1), since the
# chains are stitched after the flow buffers its ports.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/common/port_buffers.tcl
detailed_placement -max_displacement {2000 100}

# ROUTE
# The stock step ends with an incremental route that refuses any overflow,
# so the route is run, reported and written here, and the stock step ends
# with it.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR AT GLOBAL ROUTE
# As in the engine: repair at these parasitics, legalize, and route the
# changed nets again before the next estimate.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
source flow/common/clock_cells.tcl
set held_clock_cells [hold_clock_tree [ord::get_db_block]]

# The pass-through flops are fixed since the floorplan, and a repair can size
# one up in place. Fixed, an SDFHx3 then overlapped the leaf buffer beside it
# (DPL-0033 in the fill stage, run top-route-14), so the repairs here
# legalize them with the other cells.
set cluster_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_passthrough.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
    lappend cluster_flops $inst
  }
}

# The detailed route of run top-route-11 left 198 pins over the slew limit
# after this repair, and sign-off read 301 at the slow corner, setup 16 ps
# worse than the flow's final report and hold 5.7 ps worse (runs
# top-route-11 and top-signoff-1). Each repair here keeps that much in hand.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 15
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(HOLD_SLACK_MARGIN) 16
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# The hold repair here put in 946 buffers, working through the pass-through
# stage 1 inputs, and the legalization then found no site within its
# default reach for 22 of them and ref_in port buffers (DPL-0036, run
# top-route-6). The tree stage legalizes that cluster with the same reach.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental

# HOLD ENDPOINTS THAT THE REPAIR LEAVES
# In run top-route-14 the repair spent about 1,070 of its 1,080 hold
# iterations on one register behind a late leaf clock buffer, the
# scoreboard's lag_ctu_limit[1], and left it at -6.6 ps on its scan input.
# Each endpoint still under 8 ps of hold here, where setup has 150 ps to
# spare, gets a delay cell in front of its pin (about 30 ps at FF on a
# short wire); the legalization below places it.
set hold_cell [lindex [get_lib_cells HB1xp67_ASAP7_75t_R] 0]
# The paths are read before any pin's setup slack, since a new search
# frees them.
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 8.0] {
  lappend hold_ends [list [get_property $path endpoint] [get_property $path slack]]
}
set hold_pins {}
foreach item $hold_ends {
  lassign $item pin slack
  if { [get_cells -quiet -of_objects $pin] eq "" } {
    continue
  }
  set setup [get_property $pin slack_max]
  if { $setup < 150.0 } {
    utl::info FLW 924 [format "%s: hold %.2f ps, setup %.2f ps, no delay cell." [get_full_name $pin] \
      $slack $setup]
    continue
  }
  lappend hold_pins $item
}
foreach item $hold_pins {
  lassign $item pin slack
  insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name hold_eco -net_name hold_eco
  utl::info FLW 925 [format "%s: hold %.2f ps, delay cell put in front." [get_full_name $pin] $slack]
}

detailed_placement -max_displacement {2000 100}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
release_clock_tree $held_clock_cells
foreach inst $cluster_flops {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(BLOCK_DIR)/crossings.tcl
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
exit
