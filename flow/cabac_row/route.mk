# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl

# A round that ends with overflow still writes its routes, so that the
# congestion can be read and detailed routing judged. The overflow is read
# from the log and goes into the run's record.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# FINISHING
# The fakerams ship no layout, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
