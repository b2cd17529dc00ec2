export DESIGN_NAME = cabac_row
export PLATFORM = asap7
export BLOCK_DIR = flow/cabac_row

# SOURCES
export VERILOG_FILES ?= rtl/row/row_pkg.sv $(filter-out rtl/row/row_pkg.sv,$(sort $(wildcard rtl/row/*.sv))) \
	rtl/lib/clock_gate.sv rtl/lib/sram_256x64.sv rtl/lib/sram_256x32.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/cabac_row_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# CORNERS
# Synthesis maps at the slow corner. Every later stage times the slow and the
# fast corner together, so that repair sees setup and hold as sign-off does.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export ASAP7_USE_VT = RVT SLVT
export SYNTH_SCRIPT = flow/common/synth.tcl
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
# Cell area from the first synthesis plus the three SRAMs is 54% of this core
# (derivation in the floorplan script). The height is half a track pitch off
# the 0.048 um grid so that mirrored copies land on the top's tracks.
export DIE_AREA = 0 0 100.008 137.448
export CORE_AREA = 0.108 0.264 99.9 137.154
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
export DONT_BUFFER_PORTS = 0

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Clock tree, routing and finishing settings are read only from the clock tree
# on, so they are kept apart and stamped with that stage.
include $(BLOCK_DIR)/layout.mk $(BLOCK_DIR)/route.mk
