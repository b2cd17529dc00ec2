# TOOLS
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
export FLOW_HOME

# Yosys would map every flop to DFFHQx4, which has no scan twin. The platform
# sets DONT_USE_CELLS itself, so the list is passed on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

# A stage's database is removed when one of our scripts for that stage is
# newer, so that ORFS reruns from there.
define drop_stale
	@for script in $(2); do \
	  if [ -e $(1) ] && [ $$script -nt $(1) ]; then \
	    echo "$$script changed: rerunning from $(notdir $(1))"; rm -f $(1); \
	  fi; \
	done
endef

.PHONY: all
all: cabac_row-check cabac_array-check

# ENGINE (cabac_row)
ROW = $(ORFS) DESIGN_CONFIG=flow/cabac_row/config.mk WORK_HOME=build/cabac_row
ROW_RESULTS = build/cabac_row/results/asap7/cabac_row/base
ROW_SDC = constraints/cabac_row_flow.sdc constraints/cabac_row_func.sdc

.PHONY: cabac_row-stale cabac_row-synth cabac_row-floorplan cabac_row-global-place cabac_row-place cabac_row-abstract
cabac_row-stale:
	$(call drop_stale,$(ROW_RESULTS)/1_2_yosys.v,flow/common/synth.tcl $(ROW_SDC))
	$(call drop_stale,$(ROW_RESULTS)/2_1_floorplan.odb,flow/cabac_row/config.mk flow/cabac_row/setup.tcl flow/common/scan_swap.tcl flow/common/scan.tcl)
	$(call drop_stale,$(ROW_RESULTS)/2_2_floorplan_macro.odb,flow/cabac_row/floorplan.tcl)
	$(call drop_stale,$(ROW_RESULTS)/2_4_floorplan_pdn.odb,flow/cabac_row/pdn.tcl)
	$(call drop_stale,$(ROW_RESULTS)/3_3_place_gp.odb,flow/common/scan_stitch.tcl)

cabac_row-synth: cabac_row-stale
	$(ROW) synth

cabac_row-floorplan: cabac_row-stale
	$(ROW) floorplan

cabac_row-global-place: cabac_row-stale
	$(ROW) 3_3_place_gp

cabac_row-place: cabac_row-stale
	$(ROW) place

# Abstract and timing views of the placed engine for the top, one corner a
# session.
ROW_VIEWS = build/cabac_row/views
cabac_row-abstract: cabac_row-place
	$(MAKE) --no-print-directory $(ROW_VIEWS)/cabac_row.lef

$(ROW_VIEWS)/cabac_row.lef: $(ROW_RESULTS)/3_place.odb flow/common/abstract.tcl
	$(ROW) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=3_9_views_fast \
	  CORNER=BC VIEW_NAME=fast VIEW_DIR=$(abspath $(ROW_VIEWS))
	$(ROW) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=3_9_views_slow \
	  CORNER=WC VIEW_NAME=slow VIEW_DIR=$(abspath $(ROW_VIEWS))

# TOP (cabac_array)
TOP = $(ORFS) DESIGN_CONFIG=flow/cabac_array/config.mk WORK_HOME=build/cabac_array
TOP_RESULTS = build/cabac_array/results/asap7/cabac_array/base
TOP_SDC = constraints/cabac_array_flow.sdc constraints/cabac_array_func.sdc

.PHONY: cabac_array-stale cabac_array-synth cabac_array-floorplan cabac_array-global-place cabac_array-place
cabac_array-stale:
	$(call drop_stale,$(TOP_RESULTS)/1_2_yosys.v,flow/common/synth.tcl $(TOP_SDC))
	$(call drop_stale,$(TOP_RESULTS)/2_1_floorplan.odb,flow/cabac_array/config.mk flow/cabac_array/setup.tcl flow/common/scan_swap.tcl flow/common/scan.tcl)
	$(call drop_stale,$(TOP_RESULTS)/2_2_floorplan_macro.odb,flow/cabac_array/floorplan.tcl)
	$(call drop_stale,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb,flow/cabac_array/clusters.tcl)
	$(call drop_stale,$(TOP_RESULTS)/2_4_floorplan_pdn.odb,flow/cabac_array/pdn.tcl)
	$(call drop_stale,$(TOP_RESULTS)/3_3_place_gp.odb,flow/common/scan_stitch.tcl)

cabac_array-synth: cabac_array-stale cabac_row-abstract
	$(TOP) synth

cabac_array-floorplan: cabac_array-stale cabac_row-abstract
	$(TOP) floorplan

cabac_array-global-place: cabac_array-stale cabac_row-abstract
	$(TOP) 3_3_place_gp

cabac_array-place: cabac_array-stale cabac_row-abstract
	$(TOP) place

# CHECKS
# The floorplan and scan check on each level's placed database.
CHECK = $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

.PHONY: cabac_row-check cabac_array-check ci-place
cabac_row-check: cabac_row-place
	CHECK_DB=$(ROW_RESULTS)/3_place.odb CHECK_CONFIG=flow/cabac_row/config.mk $(CHECK)

cabac_array-check: cabac_array-place
	CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=flow/cabac_array/config.mk $(CHECK)

# CI: synthesis and global placement of the engine, then the check.
ci-place: cabac_row-global-place
	CHECK_DB=$(ROW_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/cabac_row/config.mk $(CHECK)

# CLEAN
.PHONY: clean
clean:
	rm -rf build/cabac_row build/cabac_array build/flow
