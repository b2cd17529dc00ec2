source flow/common/sram_clock.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
attach_sram_clocks $block

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, which is
# known only now, so the SDC is read again with the tree in place.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# FREE-RUNNING BRANCH
source $::env(BLOCK_DIR)/clock_balance.tcl

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalizing the hold buffers moved cells up to 45 um in the engine and cost
# 137 ps of setup, so setup is repaired once more on the legal placement,
# with the hold margin kept.
repair_timing -setup -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
