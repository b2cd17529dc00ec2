# GLOBAL ROUTE
# The global route itself runs in the hook, which ends the stage.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl

# FINISHING
# The fakerams ship no layout, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
