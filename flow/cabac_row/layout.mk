# CLOCK TREE
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R

# The tree step only builds the tree. Repair follows in the hook, once the
# SDC has been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/post_cts.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
# Hold is repaired to 3 ps beyond the 8 ps uncertainty. A margin of 10 ps
# gave 2,983 hold buffers (500 on scan inputs, 225 on SRAM write data),
# took the engine from 59% to 61% and the detailed route did not converge
# (run row-route-3). What the routed parasitics leave is repaired by ECO on
# the routed database.
export HOLD_SLACK_MARGIN = 3
