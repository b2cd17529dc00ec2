export DESIGN_NAME = cabac_array
export PLATFORM = asap7
export BLOCK_DIR = flow/cabac_array

# SOURCES
# The engines are hardened. Synthesis keeps them as black boxes from their
# RTL ports, which slang reads with the whole engine source list, and never
# reads their views, so that the netlist does not depend on the engine's
# placement. The views enter at 1_synth.odb, one corner a session.
# TOP_VIEWS=none leaves them out of a run that only synthesizes.
export VERILOG_FILES ?= rtl/row/row_pkg.sv $(filter-out rtl/row/row_pkg.sv,$(sort $(wildcard rtl/row/*.sv))) \
	$(sort $(wildcard rtl/top/*.sv)) \
	rtl/lib/clock_gate.sv rtl/lib/reset_sync.sv rtl/lib/sync_2ff.sv \
	rtl/lib/sram_256x128.sv rtl/lib/sram_64x256.sv rtl/lib/sram_256x64.sv rtl/lib/sram_256x32.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = cabac_row
export SDC_FILE = constraints/cabac_array_flow.sdc

# The engine's own SRAMs are listed so that slang can resolve its source.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ROW_VIEWS ?= build/cabac_row/views
ifeq ($(TOP_VIEWS)$(filter do-yosys%,$(MAKECMDGOALS)),)
export ADDITIONAL_LEFS += $(ROW_VIEWS)/cabac_row.lef
export ADDITIONAL_LIBS += $(ROW_VIEWS)/cabac_row_slow.lib
export ADDITIONAL_GDS = $(dir $(ROW_VIEWS))results/asap7/cabac_row/rtl_eco/6_final.gds
endif

# CORNERS
# Every stage after synthesis times the slow and the fast corner together,
# each with the engine's timing view of that corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(ROW_VIEWS)/cabac_row_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(ROW_VIEWS)/cabac_row_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(ROW_VIEWS)/cabac_row_typical.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT SLVT
export SYNTH_SCRIPT = flow/cabac_array/synth.tcl
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
# Two engines and the 72 um vertical arm across, two engines, the 12 um
# horizontal arm and two die-edge channels of 4 um up (derivation in the
# floorplan script, which stops if the engines no longer fit).
export DIE_AREA = 0 0 272.04 294.84
export CORE_AREA = 0.108 0.276 271.932 294.306
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_TAPCELL_TCL = $(BLOCK_DIR)/clusters.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# PLACEMENT
# The spine carries every wire between the engines and the top, so the
# placer's congestion estimate overflows there, and its routability mode then
# inflated cells until it diverged. Congestion is judged at global route.
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0

# The placer sizes its bins from the whole core, of which the engines and
# SRAMs cover 83%, and so took 512 by 512 bins of 0.5 um, about two cells
# each. At that grid it diverged near an overflow of 0.22 whatever the
# target density, and at 256 by 256 near 0.16. At 128 by 128 (2 um) it
# reaches the usual overflow of 0.1.
export GPL_TIMING_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 128

export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export DONT_BUFFER_PORTS = 0

# CLOCK TREE
# Port budgets follow the tree, so timing is repaired after the SDC is read
# again with the tree built (clock_tree.tcl).
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock_tree.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = constraints/cabac_array_flow.sdc
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
# The route runs in the hook, with the crossing report, and ends the stage.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl

# FINISHING
# The engines' layout comes from their own GDS. The fakerams ship no layout,
# so they stay empty cells.
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
