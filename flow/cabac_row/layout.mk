# CLOCK TREE
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R

# The tree step only builds the tree. Repair follows in the hook, once the
# SDC has been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/post_cts.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
