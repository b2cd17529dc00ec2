# LAYER ADJUSTMENT
# The platform derates M2 to M5 by 25%. At that, the only overflow lay in
# the south-east corner, under the south pins and the hold buffers of their
# port registers, at 1 to 5 tracks a tile, and 30 extra iterations did not
# clear it. A derate of 10% leaves those tiles their tracks and the rest of
# the engine is far below its capacity.
set_global_routing_layer_adjustment M2-M5 0.10

# CLOCK SPACING
# Even so, 18 to 20 tiles beside the clock pin in that corner stayed one or
# two tracks over, and the router kept freeing one clock net a round from its
# double spacing. The root nets of the tree run through that corner, so they
# all route at normal spacing.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}

# ROUTE
# The stock step ends with an incremental route that refuses any overflow,
# even when nothing has changed. The route is run and written here, and the
# stock step ends with it.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR AT GLOBAL ROUTE
# Port nets lengthened by detours missed setup by up to 450 ps at these
# parasitics with no repair after the route (run row-route-2). Each repair is
# legalized and its changed nets routed again before the next estimate.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
exit
