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

# A stage reruns when the content of its inputs changes. The checkout is laid
# anew while build/ is kept, so dates say nothing. Each stage's database has a
# sha256 stamp beside it, and the stamps are checked before and written after
# every ORFS run. A failed run stamps the stages that it finished, so that
# the next run starts from the failed stage.
STAMPS = flow/common/stamps.sh

.PHONY: all
all: cabac_row-check cabac_array-check

# ENGINE (cabac_row)
# What the extracted parasitics of the detailed route leave is repaired at
# the start of the fill stage, on the saved route (eco.tcl).
ROW = $(ORFS) DESIGN_CONFIG=flow/cabac_row/config.mk WORK_HOME=build/cabac_row \
	PRE_FILLCELL_TCL=$(abspath flow/common/eco.tcl) ECO_ROUTE_TCL=flow/cabac_row/eco_route.tcl
ROW_RESULTS = build/cabac_row/results/asap7/cabac_row/base
ROW_SDC = constraints/cabac_row_flow.sdc constraints/cabac_row_func.sdc
ROW_RTL = rtl/row/*.sv rtl/lib/clock_gate.sv rtl/lib/sram_256x64.sv rtl/lib/sram_256x32.sv
ROW_STAGES = \
	@1_2_yosys.v flow/cabac_row/config.mk flow/common/synth.tcl $(ROW_SDC) $(sort $(wildcard $(ROW_RTL))) \
	@2_1_floorplan.odb flow/cabac_row/setup.tcl flow/common/scan_swap.tcl flow/common/scan.tcl \
	@2_2_floorplan_macro.odb flow/cabac_row/floorplan.tcl flow/common/channel.tcl \
	@2_3_floorplan_tapcell.odb \
	@2_4_floorplan_pdn.odb flow/cabac_row/pdn.tcl \
	@3_3_place_gp.odb flow/common/scan_stitch.tcl flow/cabac_row/port_registers.tcl flow/cabac_row/port_flops.tcl flow/cabac_row/global_place.tcl \
	@3_place.odb \
	@4_1_cts.odb flow/cabac_row/layout.mk flow/cabac_row/clock.tcl flow/common/sram_clock.tcl \
	  flow/cabac_row/clock_balance.tcl flow/cabac_row/port_flops.tcl \
	  flow/common/post_cts.tcl \
	@5_1_grt.odb flow/cabac_row/route.mk flow/cabac_row/route.tcl flow/common/clock_cells.tcl flow/common/port_buffers.tcl \
	@5_2_route.odb \
	@5_3_fillcell.odb flow/common/eco.tcl flow/common/extract.tcl flow/common/port_buffers.tcl flow/cabac_row/eco_route.tcl \
	@6_final.odb
define row_flow
	@$(STAMPS) check $(ROW_RESULTS) $(ROW_STAGES)
	$(ROW) $(1) || { $(STAMPS) write $(ROW_RESULTS) $(ROW_STAGES); exit 1; }
	@$(STAMPS) write $(ROW_RESULTS) $(ROW_STAGES)
endef

.PHONY: cabac_row-synth cabac_row-floorplan cabac_row-global-place cabac_row-place
.PHONY: cabac_row-cts cabac_row-global-route cabac_row-route cabac_row-final cabac_row-abstract
cabac_row-synth:
	$(call row_flow,synth)

cabac_row-floorplan:
	$(call row_flow,floorplan)

cabac_row-global-place:
	$(call row_flow,3_3_place_gp)

cabac_row-place:
	$(call row_flow,place)

cabac_row-cts:
	$(call row_flow,cts)

cabac_row-global-route:
	$(call row_flow,grt)

cabac_row-route:
	$(call row_flow,route)

cabac_row-final:
	$(call row_flow,finish)

# ROUTED TIMING ECO
# The last timing misses of the final database are mended by threshold swaps,
# which leave every wire in place (routed_eco.tcl), and ORFS's final report
# and GDS steps finish it. Sign-off, the views and the top read this
# database.
TIMING_ECO = $(ROW) FLOW_VARIANT=timing_eco
TIMING_ECO_RESULTS = build/cabac_row/results/asap7/cabac_row/timing_eco
TIMING_ECO_STAGES = @6_final.odb $(ROW_RESULTS)/6_final.odb.sha256 flow/cabac_row/routed_eco.tcl $(ROW_SDC)
.PHONY: cabac_row-timing-eco
cabac_row-timing-eco: cabac_row-final
	@$(STAMPS) check $(TIMING_ECO_RESULTS) $(TIMING_ECO_STAGES)
	if [ ! -e $(TIMING_ECO_RESULTS)/6_final.odb ]; then \
	  $(TIMING_ECO) CORNERS="slow fast typical" run RUN_SCRIPT=$(abspath flow/cabac_row/routed_eco.tcl) \
	    RUN_LOG_NAME_STEM=6_1_timing_eco && \
	  cp $(TIMING_ECO_RESULTS)/6_1_fill.sdc $(TIMING_ECO_RESULTS)/6_final.sdc && \
	  $(TIMING_ECO) do-6_report do-gds || { $(STAMPS) write $(TIMING_ECO_RESULTS) $(TIMING_ECO_STAGES); exit 1; }; \
	fi
	@$(STAMPS) write $(TIMING_ECO_RESULTS) $(TIMING_ECO_STAGES)

# ROUTED RTL ECO
# An RTL mend that the routed engine can take by rewiring is made on the
# timing ECO's database (rtl_eco.tcl). A database synthesized from the
# mended RTL passes through unchanged. ORFS's final report and GDS steps
# finish it. Sign-off, the views and the top read this database, and
# sign-off compares it with a synthesis of this RTL made beside it.
RTL_ECO = $(ROW) FLOW_VARIANT=rtl_eco
ENGINE_RESULTS = build/cabac_row/results/asap7/cabac_row/rtl_eco
RTL_ECO_STAGES = \
	@1_2_yosys.v flow/cabac_row/config.mk flow/common/synth.tcl $(ROW_SDC) $(sort $(wildcard $(ROW_RTL))) \
	@6_final.odb $(TIMING_ECO_RESULTS)/6_final.odb.sha256 flow/cabac_row/rtl_eco.tcl flow/common/extract.tcl
.PHONY: cabac_row-rtl-eco
cabac_row-rtl-eco: cabac_row-timing-eco
	@$(STAMPS) check $(ENGINE_RESULTS) $(RTL_ECO_STAGES)
	if [ ! -e $(ENGINE_RESULTS)/1_2_yosys.v ]; then \
	  $(RTL_ECO) $(ENGINE_RESULTS)/1_2_yosys.v || { $(STAMPS) write $(ENGINE_RESULTS) $(RTL_ECO_STAGES); exit 1; }; \
	fi
	if [ ! -e $(ENGINE_RESULTS)/6_final.odb ]; then \
	  $(RTL_ECO) CORNERS="slow fast typical" run RUN_SCRIPT=$(abspath flow/cabac_row/rtl_eco.tcl) \
	    RUN_LOG_NAME_STEM=6_1_rtl_eco && \
	  cp $(ENGINE_RESULTS)/6_1_fill.sdc $(ENGINE_RESULTS)/6_final.sdc && \
	  $(RTL_ECO) do-6_report do-gds || { $(STAMPS) write $(ENGINE_RESULTS) $(RTL_ECO_STAGES); exit 1; }; \
	fi
	@$(STAMPS) write $(ENGINE_RESULTS) $(RTL_ECO_STAGES)

# Abstract and timing views of the routed engine for the top, one corner a
# session. The typical view is for sign-off only.
ROW_VIEWS = build/cabac_row/views
ROW_VIEW_SDC = constraints/cabac_row_func.sdc
VIEW_STAGES = @cabac_row.lef $(ENGINE_RESULTS)/6_final.odb.sha256 flow/common/abstract.tcl $(ROW_VIEW_SDC)
cabac_row-abstract: cabac_row-rtl-eco
	@$(STAMPS) check $(ROW_VIEWS) $(VIEW_STAGES)
	if [ ! -e $(ROW_VIEWS)/cabac_row.lef ]; then \
	  for corner in fast typical slow; do \
	    $(RTL_ECO) run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=6_9_views_$$corner \
	      CORNERS=$$corner VIEW_NAME=$$corner VIEW_SDC_FILE=$(ROW_VIEW_SDC) VIEW_STAGE=6_final \
	      VIEW_DIR=$(abspath $(ROW_VIEWS)) || exit 1; \
	  done; \
	fi
	@$(STAMPS) write $(ROW_VIEWS) $(VIEW_STAGES)

# ROUTED REPAIR OF THE FINAL DATABASE
# What sign-off finds on the engine's final database is repaired in place, as
# a flow variant of its own (repair.tcl). Only the nets of new and resized
# cells are routed again, and ORFS's final report and GDS steps finish it.
# The repair times the typical corner too, where sign-off checks clock slew.
REPAIR = $(ROW) FLOW_VARIANT=repair
REPAIR_RESULTS = build/cabac_row/results/asap7/cabac_row/repair
REPAIR_STAGES = @6_final.odb $(ROW_RESULTS)/6_final.odb.sha256 flow/cabac_row/repair.tcl \
	flow/common/extract.tcl flow/cabac_row/eco_route.tcl
.PHONY: cabac_row-repair
cabac_row-repair: cabac_row-final
	@$(STAMPS) check $(REPAIR_RESULTS) $(REPAIR_STAGES)
	if [ ! -e $(REPAIR_RESULTS)/6_final.odb ]; then \
	  $(REPAIR) CORNERS="slow fast typical" run RUN_SCRIPT=$(abspath flow/cabac_row/repair.tcl) \
	    RUN_LOG_NAME_STEM=6_1_repair && \
	  cp $(REPAIR_RESULTS)/6_1_fill.sdc $(REPAIR_RESULTS)/6_final.sdc && \
	  $(REPAIR) do-6_report do-gds || { $(STAMPS) write $(REPAIR_RESULTS) $(REPAIR_STAGES); exit 1; }; \
	fi
	@$(STAMPS) write $(REPAIR_RESULTS) $(REPAIR_STAGES)

# The hand-off set: layout, abstract, timing views, netlist, parasitics and
# the functional constraints.
.PHONY: cabac_row-views
cabac_row-views: cabac_row-abstract
	cp $(ENGINE_RESULTS)/6_final.gds $(ROW_VIEWS)/cabac_row.gds
	cp $(ENGINE_RESULTS)/6_final.v $(ROW_VIEWS)/cabac_row.v
	cp $(ENGINE_RESULTS)/6_final.spef $(ROW_VIEWS)/cabac_row.spef
	cp $(ROW_VIEW_SDC) $(ROW_VIEWS)/cabac_row.sdc
	ls -l $(ROW_VIEWS)

# TOP (cabac_array)
# Synthesis keeps the engines as black boxes from their RTL ports and needs
# no views, so CI can synthesize the top alone. The views enter at 1_synth.odb.
# The top has no routed repair in its fill stage. Its full reroute took back
# what the repair had bought, setup +10.3 ps to -28.5 ps (runs top-eco-1 and
# top-eco-2), so the top repairs at global route with margins instead.
TOP = $(ORFS) DESIGN_CONFIG=flow/cabac_array/config.mk WORK_HOME=build/cabac_array
TOP_RESULTS = build/cabac_array/results/asap7/cabac_array/base
TOP_SDC = constraints/cabac_array_flow.sdc constraints/cabac_array_func.sdc
TOP_RTL = rtl/row/*.sv rtl/top/*.sv rtl/lib/*.sv
TOP_STAGES = \
	@1_2_yosys.v flow/cabac_array/config.mk flow/cabac_array/synth.tcl $(TOP_SDC) $(sort $(wildcard $(TOP_RTL))) \
	@2_1_floorplan.odb flow/cabac_array/setup.tcl flow/common/scan_swap.tcl flow/common/scan.tcl \
	  $(ROW_VIEWS)/cabac_row.lef $(ROW_VIEWS)/cabac_row_slow.lib $(ROW_VIEWS)/cabac_row_fast.lib \
	@2_2_floorplan_macro.odb flow/cabac_array/floorplan.tcl flow/common/channel.tcl \
	@2_3_floorplan_tapcell.odb flow/cabac_array/clusters.tcl \
	@2_4_floorplan_pdn.odb flow/cabac_array/pdn.tcl \
	@3_3_place_gp.odb flow/common/scan_stitch.tcl \
	@3_place.odb \
	@4_1_cts.odb flow/cabac_array/clock.tcl flow/cabac_array/clock_tree.tcl flow/cabac_array/clock_trunk.tcl \
	  flow/cabac_array/stage1_clock.tcl \
	  $(ROW_VIEWS)/cabac_row_slow.arrival $(ROW_VIEWS)/cabac_row_fast.arrival \
	@4_cts.odb \
	@5_1_grt.odb flow/cabac_array/route.tcl flow/cabac_array/crossings.tcl flow/common/clock_cells.tcl \
	  flow/common/port_buffers.tcl \
	@5_2_route.odb \
	@5_3_fillcell.odb \
	@6_final.odb $(ENGINE_RESULTS)/6_final.gds flow/cabac_array/final.tcl
define top_flow
	@$(STAMPS) check $(TOP_RESULTS) $(TOP_STAGES)
	$(TOP) $(1) || { $(STAMPS) write $(TOP_RESULTS) $(TOP_STAGES); exit 1; }
	@$(STAMPS) write $(TOP_RESULTS) $(TOP_STAGES)
endef

# The top takes the routed engine's views as they stand, and their content
# is part of its stamps. Missing views are written from the engine's final
# database.
ROW_VIEW_FILES = $(ROW_VIEWS)/cabac_row.lef $(ROW_VIEWS)/cabac_row_slow.lib $(ROW_VIEWS)/cabac_row_fast.lib \
	$(ROW_VIEWS)/cabac_row_slow.arrival $(ROW_VIEWS)/cabac_row_fast.arrival
$(ROW_VIEW_FILES):
	$(MAKE) --no-print-directory cabac_row-abstract

.PHONY: cabac_array-synth cabac_array-floorplan cabac_array-global-place cabac_array-place
.PHONY: cabac_array-cts cabac_array-global-route cabac_array-route cabac_array-final cabac_array-views
cabac_array-synth:
	@$(STAMPS) check $(TOP_RESULTS) $(TOP_STAGES)
	$(TOP) TOP_VIEWS=none $(TOP_RESULTS)/1_2_yosys.v
	@$(STAMPS) write $(TOP_RESULTS) $(TOP_STAGES)

cabac_array-floorplan: $(ROW_VIEW_FILES)
	$(call top_flow,floorplan)

cabac_array-global-place: $(ROW_VIEW_FILES)
	$(call top_flow,3_3_place_gp)

cabac_array-place: $(ROW_VIEW_FILES)
	$(call top_flow,place)

cabac_array-cts: $(ROW_VIEW_FILES)
	$(call top_flow,cts)

# Global route, with the congestion of each band across the vertical arm
# (crossings.tcl).
cabac_array-global-route: $(ROW_VIEW_FILES)
	$(call top_flow,grt)

cabac_array-route: $(ROW_VIEW_FILES)
	$(call top_flow,route)

cabac_array-final: $(ROW_VIEW_FILES) cabac_row-rtl-eco
	$(call top_flow,finish)

# ROUTED TIMING ECO OF THE TOP
# Threshold swaps on the final database, as in the engine's ECO
# (routed_eco.tcl). Sign-off, the views and flat timing read this database.
TOP_ECO = $(TOP) FLOW_VARIANT=timing_eco
TOP_ECO_RESULTS = build/cabac_array/results/asap7/cabac_array/timing_eco
TOP_ECO_STAGES = @6_final.odb $(TOP_RESULTS)/6_final.odb.sha256 flow/cabac_array/routed_eco.tcl $(TOP_SDC)
.PHONY: cabac_array-timing-eco
cabac_array-timing-eco: cabac_array-final
	@$(STAMPS) check $(TOP_ECO_RESULTS) $(TOP_ECO_STAGES)
	if [ ! -e $(TOP_ECO_RESULTS)/6_final.odb ]; then \
	  $(TOP_ECO) CORNERS="slow fast typical" run RUN_SCRIPT=$(abspath flow/cabac_array/routed_eco.tcl) \
	    RUN_LOG_NAME_STEM=6_1_timing_eco && \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc && \
	  $(TOP_ECO) do-6_report do-gds || { $(STAMPS) write $(TOP_ECO_RESULTS) $(TOP_ECO_STAGES); exit 1; }; \
	fi
	@$(STAMPS) write $(TOP_ECO_RESULTS) $(TOP_ECO_STAGES)

# ROUTED SLEW ECO OF THE TOP
# A buffer whose net stays over the slew limit after the threshold swaps
# gets a twin that takes half its loads; only the nets on the two are routed
# again (slew_eco.tcl).
TOP_SLEW = $(TOP) FLOW_VARIANT=slew_eco
TOP_SLEW_RESULTS = build/cabac_array/results/asap7/cabac_array/slew_eco
TOP_SLEW_STAGES = @6_final.odb $(TOP_ECO_RESULTS)/6_final.odb.sha256 flow/cabac_array/slew_eco.tcl $(TOP_SDC)
.PHONY: cabac_array-slew-eco
cabac_array-slew-eco: cabac_array-timing-eco
	@$(STAMPS) check $(TOP_SLEW_RESULTS) $(TOP_SLEW_STAGES)
	if [ ! -e $(TOP_SLEW_RESULTS)/6_final.odb ]; then \
	  $(TOP_SLEW) CORNERS="slow fast typical" run RUN_SCRIPT=$(abspath flow/cabac_array/slew_eco.tcl) \
	    RUN_LOG_NAME_STEM=6_1_slew_eco && \
	  cp $(TOP_SLEW_RESULTS)/6_1_fill.sdc $(TOP_SLEW_RESULTS)/6_final.sdc && \
	  $(TOP_SLEW) do-6_report do-gds || { $(STAMPS) write $(TOP_SLEW_RESULTS) $(TOP_SLEW_STAGES); exit 1; }; \
	fi
	@$(STAMPS) write $(TOP_SLEW_RESULTS) $(TOP_SLEW_STAGES)

# ROUTED POWER GRID ECO OF THE TOP
# Supply straps on M8 and M9, which carry no signal, and stacks onto the
# engines' pins that clear every routed wire (power_eco.tcl). No signal wire
# moves. Sign-off, the views and flat timing read this database.
TOP_FINAL = $(TOP) FLOW_VARIANT=power_eco
TOP_FINAL_RESULTS = build/cabac_array/results/asap7/cabac_array/power_eco
TOP_FINAL_STAGES = @6_final.odb $(TOP_SLEW_RESULTS)/6_final.odb.sha256 flow/cabac_array/power_eco.tcl
.PHONY: cabac_array-power-eco
cabac_array-power-eco: cabac_array-slew-eco
	@$(STAMPS) check $(TOP_FINAL_RESULTS) $(TOP_FINAL_STAGES)
	if [ ! -e $(TOP_FINAL_RESULTS)/6_final.odb ]; then \
	  $(TOP_FINAL) CORNERS="slow fast typical" run RUN_SCRIPT=$(abspath flow/cabac_array/power_eco.tcl) \
	    RUN_LOG_NAME_STEM=6_1_power_eco && \
	  cp $(TOP_FINAL_RESULTS)/6_1_fill.sdc $(TOP_FINAL_RESULTS)/6_final.sdc && \
	  $(TOP_FINAL) do-6_report do-gds || { $(STAMPS) write $(TOP_FINAL_RESULTS) $(TOP_FINAL_STAGES); exit 1; }; \
	fi
	@$(STAMPS) write $(TOP_FINAL_RESULTS) $(TOP_FINAL_STAGES)

# The top's hand-off set: layout with the engines merged in, abstract,
# timing views at each corner, netlist, parasitics and the functional
# constraints.
TOP_VIEWS_DIR = build/cabac_array/views
TOP_VIEW_SDC = constraints/cabac_array_func.sdc
cabac_array-views: cabac_array-power-eco cabac_row-abstract
	for corner in fast typical slow; do \
	  $(TOP_FINAL) run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=6_9_views_$$corner \
	    CORNERS=$$corner VIEW_NAME=$$corner VIEW_SDC_FILE=$(TOP_VIEW_SDC) VIEW_STAGE=6_final \
	    ROW_VIEWS=$(ROW_VIEWS) VIEW_DIR=$(abspath $(TOP_VIEWS_DIR)) || exit 1; \
	done
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_VIEWS_DIR)/cabac_array.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(TOP_VIEWS_DIR)/cabac_array.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(TOP_VIEWS_DIR)/cabac_array.spef
	cp $(TOP_VIEW_SDC) $(TOP_VIEWS_DIR)/cabac_array.sdc
	ls -l $(TOP_VIEWS_DIR)

# Hand-off views of both levels.
.PHONY: views
views: cabac_row-views cabac_array-views

# CHECKS
# The floorplan and scan check on each level's placed database.
CHECK = $(OPENROAD) -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

.PHONY: cabac_row-check cabac_array-check ci-place
cabac_row-check: cabac_row-place
	CHECK_DB=$(ROW_RESULTS)/3_place.odb CHECK_CONFIG=flow/cabac_row/config.mk $(CHECK)

cabac_array-check: cabac_array-place
	CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=flow/cabac_array/config.mk $(CHECK)

# CI: the engine through global placement and its check, synthesis of the
# top alone, and the sign-off steps around them.
.PHONY: ci
ci:
	scripts/ci.sh

# The check reads the legalized placement, because global placement honours
# neither rows nor blockages and can leave a few cells in an SRAM pin channel.
ci-place: cabac_row-place
	CHECK_DB=$(ROW_RESULTS)/3_place.odb CHECK_CONFIG=flow/cabac_row/config.mk $(CHECK)

# REPORTS
# Worst path groups of a placed level, with their delay split into cells and
# wires and the distance that they cross, and a picture of the placement.
# The top's named paths are the ones that its RTL owners are working on.
PATH_GROUPS = 8
TOP_PATHS = \
	u_snapshot_store.pending_word*/CLK u_snapshot_store.u_sram.u_macro/wd_in* \
	u_syntax_writer.queued*/CLK u_syntax_writer.write_address*/D \
	u_slice_reader.fetch_address*/CLK u_slice_reader.ar_queue*/D \
	u_bridge.core_address*/CLK u_scoreboard.command_valid*/D

.PHONY: cabac_row-paths cabac_array-paths cabac_row-timing
cabac_row-paths:
	$(ROW) run RUN_SCRIPT=$(abspath flow/common/paths.tcl) RUN_LOG_NAME_STEM=3_9_paths \
	  PATH_GROUPS=$(PATH_GROUPS) PATH_PAIRS=

# Slack at each corner, clock latency and skew, cells and SLVT share of one
# stage's database (STAGE=4_cts, 5_1_grt, 6_final).
STAGE = 6_final
cabac_row-timing:
	$(ROW) run RUN_SCRIPT=$(abspath flow/common/timing.tcl) RUN_LOG_NAME_STEM=$(STAGE)_timing \
	  TIMING_STAGE=$(STAGE)

cabac_array-paths:
	$(TOP) run RUN_SCRIPT=$(abspath flow/common/paths.tcl) RUN_LOG_NAME_STEM=3_9_paths \
	  PATH_GROUPS=$(PATH_GROUPS) PATH_PAIRS="$(TOP_PATHS)"

doc/figures/cabac_row_placed.png: $(ROW_RESULTS)/3_place.odb
doc/figures/cabac_array_placed.png: $(TOP_RESULTS)/3_place.odb
doc/figures/%_placed.png: flow/common/picture.tcl flow/common/picture.py
	mkdir -p build/flow/pictures
	PICTURE_DB=$(filter %.odb,$^) PICTURE_BOXES=build/flow/pictures/$*.boxes \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl
	$(PYTHON_EXE) flow/common/picture.py build/flow/pictures/$*.boxes $@ 640

# A routed level: cells in grey under the wires of its own top cell from the
# GDS (an engine's inside is not drawn at the top).
doc/figures/cabac_row_routed.png: $(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.gds
doc/figures/cabac_array_routed.png: $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.gds
doc/figures/cabac_array_routed.png: PICTURE_METALS = M2 M3
doc/figures/%_routed.png: flow/common/picture.tcl flow/common/picture.py
	mkdir -p build/flow/pictures
	PICTURE_DB=$(filter %.odb,$^) PICTURE_BOXES=build/flow/pictures/$*_routed.boxes \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl
	$(PYTHON_EXE) flow/common/picture.py build/flow/pictures/$*_routed.boxes $@ 640 \
	  $(filter %.gds,$^) "$(PICTURE_METALS)"

# FLAT TIMING
# The whole array in OpenSTA, one corner a run: FLAT_CORNER=slow for setup,
# fast for hold. Each level's netlist and parasitics come from FLAT_STAGE,
# the engine's read into all four instances. Before 6_final, flat-inputs
# writes them from the stage's databases with placement estimates.
FLAT_STAGE ?= 6_final
FLAT_CORNER ?= slow
FLAT_THREADS ?= 3
FLAT_ROW_RESULTS ?= $(ENGINE_RESULTS)
FLAT_TOP_RESULTS ?= $(TOP_FINAL_RESULTS)
FLAT_DIR = build/flat/$(FLAT_STAGE)
ifeq ($(FLAT_STAGE),6_final)
FLAT_ROW_FILES = $(FLAT_ROW_RESULTS)/6_final
FLAT_TOP_FILES = $(FLAT_TOP_RESULTS)/6_final
else
FLAT_ROW_FILES = $(FLAT_DIR)/cabac_row
FLAT_TOP_FILES = $(FLAT_DIR)/cabac_array
endif

# Liberty as the flow lists it: the kit's cells of the corner in both
# threshold flavours, and the SRAMs of both levels.
flow_variable = $$($(ORFS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) TOP_VIEWS=none \
	print-$(2) | sed -n 's/^$(2): //p')
FLAT_LIB_SET = $(if $(filter fast,$(FLAT_CORNER)),BC,WC)
FLAT_LIBS = $(call flow_variable,cabac_row,$(FLAT_LIB_SET)_NLDM_LIB_FILES) \
	$(call flow_variable,cabac_row,ADDITIONAL_LIBS) $(call flow_variable,cabac_array,ADDITIONAL_LIBS)

.PHONY: flat-inputs flat-timing figures
flat-inputs:
	mkdir -p $(FLAT_DIR)
	for level in cabac_row:$(FLAT_ROW_RESULTS) cabac_array:$(FLAT_TOP_RESULTS); do \
	  FLAT_LIBS="$(call flow_variable,cabac_row,WC_NLDM_LIB_FILES) $(call flow_variable,cabac_array,ADDITIONAL_LIBS)" \
	  FLAT_DB=$${level#*:}/$(FLAT_STAGE).odb FLAT_OUT=$(FLAT_DIR) \
	    $(OPENROAD) -no_init -exit -threads $(FLAT_THREADS) scripts/flat_inputs.tcl \
	    > $(FLAT_DIR)/$${level%%:*}_inputs.log 2>&1 || { tail -n 20 $(FLAT_DIR)/$${level%%:*}_inputs.log; exit 1; }; \
	done

flat-timing:
	mkdir -p $(FLAT_DIR)/$(FLAT_CORNER)
	@FLAT_LIBS="$(FLAT_LIBS)" FLAT_CORNER=$(FLAT_CORNER) FLAT_STAGE=$(FLAT_STAGE) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_FILES).v FLAT_TOP_SPEF=$(FLAT_TOP_FILES).spef \
	  FLAT_ROW_NETLIST=$(FLAT_ROW_FILES).v FLAT_ROW_SPEF=$(FLAT_ROW_FILES).spef \
	  FLAT_SDC=constraints/cabac_array_func.sdc FLAT_REPORTS=$(FLAT_DIR)/$(FLAT_CORNER) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(FLAT_CORNER)/flat_timing.log 2>&1; \
	status=$$?; grep -v '^Warning' $(FLAT_DIR)/$(FLAT_CORNER)/flat_timing.log; \
	echo "$$(grep -c '^Warning' $(FLAT_DIR)/$(FLAT_CORNER)/flat_timing.log) warnings in $(FLAT_DIR)/$(FLAT_CORNER)/flat_timing.log"; \
	exit $$status

# Cells, SLVT share and utilization of each level at FLAT_STAGE, and the
# clock across levels from that stage's flat run at FLAT_CORNER.
figures:
	FLAT_STAGE=$(FLAT_STAGE) FIGURES_ROW_DB=$(FLAT_ROW_RESULTS)/$(FLAT_STAGE).odb \
	  FIGURES_TOP_DB=$(FLAT_TOP_RESULTS)/$(FLAT_STAGE).odb FIGURES_FLAT=$(FLAT_DIR)/$(FLAT_CORNER)/figures.txt \
	  $(OPENROAD) -no_init -exit scripts/figures.tcl

# SIMULATION CHECKS
# Scan shift through every chain of a level's stitched netlist (SCAN_LEVEL
# cabac_row or cabac_array), and a four-state Icarus run of the array's RTL.
SCAN_LEVEL ?= cabac_row

.PHONY: scan-sim four-state
scan-sim: $(SCAN_LEVEL)-global-place
	python3 scripts/scan_sim.py $(SCAN_LEVEL)

four-state:
	scripts/four_state.sh

# MODEL CHECKS
# The model against x265's WPP streams and libde265, and every case decoded
# again from its own files and compared with its expected records.
CASES = $(sort $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/*/expect.hex)))))

.PHONY: model-check
model-check:
	python3 model/x265_check.py
	python3 model/de265_check.py
	for name in $(CASES); do python3 model/trace.py $$name > build/trace_$$name.log || exit 1; done

# THROUGHPUT PROBE
# Cycle accounting of every engine on one bench run, the workload by default.
# The probe reaches inside the design, so it stands outside the bench.
PROBE_RUN ?= +test=workload
PROBE_RTL = rtl/row/row_pkg.sv rtl/lib/*.sv $(filter-out rtl/row/row_pkg.sv,$(wildcard rtl/row/*.sv)) rtl/top/*.sv
PROBE_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: throughput-probe
throughput-probe:
	mkdir -p build/probe
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
	  --output-groups $(NUM_CORES) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir build/probe/obj --top-module throughput_probe -o probe -Irtl/row $(PROBE_RTL) tb/models/*.sv \
	  tb/axi_memory.sv tb/ahb_host.sv tb/cabac_array_tb.sv tb/probe/throughput_probe.sv $(PROBE_CELLS) \
	  > build/probe/build.log 2>&1
	build/probe/obj/probe $(PROBE_RUN) +period_ns=1.111 > build/probe/run.log 2>&1
	grep -E '^(PROBE|FIGURE|BENCH)' build/probe/run.log
	grep -q '^BENCH PASS' build/probe/run.log

# HANDOFF PROBE
# Context handoff of every restoring row, from the last bin of CTU 1 above to
# the first bin below, on one bench run. Other runs reuse the binary, for
# example build/handoff_probe/obj/probe +test=ctb_sizes +period_ns=1.111.
# The C++ is built at -O0, because gcc takes over 50 minutes at -O1 on the
# single function that holds the bench's runs, and 3 minutes at -O0.
HANDOFF_PROBE_RUN ?= +test=handoff
HANDOFF_PROBE = build/handoff_probe/obj/probe

.PHONY: handoff-probe handoff-probe-build handoff-sweep
handoff-probe-build:
	mkdir -p build/handoff_probe
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
	  --output-groups $(NUM_CORES) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  --Mdir build/handoff_probe/obj --top-module handoff_probe -o probe -Irtl/row $(PROBE_RTL) tb/models/*.sv \
	  tb/axi_memory.sv tb/ahb_host.sv tb/cabac_array_tb.sv tb/probe/handoff_probe.sv $(PROBE_CELLS) \
	  > build/handoff_probe/build.log 2>&1

handoff-probe: handoff-probe-build
	$(HANDOFF_PROBE) $(HANDOFF_PROBE_RUN) +period_ns=1.111 > build/handoff_probe/run.log 2>&1
	grep -E '^(HANDOFF|PROBE|BENCH)' build/handoff_probe/run.log
	grep -q '^BENCH PASS' build/handoff_probe/run.log

# HANDOFF SWEEP
# One case of HANDOFF_SWEEP_SLICES random two-row slices of four CTUs for
# each seed, written under build/handoff_sweep. The bench runs each slice
# alone with memory answering in one or two cycles, and the seeds run side by
# side on NUM_CORES cores. The summary fails on a row that it cannot parse or
# that is not clean, and on a range other than those in HANDOFF_SWEEP_EXPECT.
HANDOFF_SWEEP_SEEDS ?= 1 2 3 4 5 6 7 8
HANDOFF_SWEEP_SLICES ?= 160
HANDOFF_SWEEP_EXPECT ?= last_bin_to_save_begin_on=1:12 last_bin_to_save_begin_off=1:15 \
	save_begin_to_first_bin_on=20:21 save_begin_to_first_bin_off=22:25 \
	save_begin_to_status_first_bin_on=23:24 save_begin_to_status_first_bin_off=25:28 \
	ctu0_to_first_bin_on=3:3 ctu0_to_first_bin_off=5:8 handoff_count_on=16:16 handoff_count_off=18:21 \
	span_on=21:33 span_off=23:38
HANDOFF_SWEEP = build/handoff_sweep

handoff-sweep: handoff-probe-build
	rm -rf $(HANDOFF_SWEEP)
	for seed in $(HANDOFF_SWEEP_SEEDS); do \
	  python3 model/handoff_sweep.py --seed $$seed --slices $(HANDOFF_SWEEP_SLICES) \
	    --out $(HANDOFF_SWEEP)/cases/sweep_$$seed || exit 1; \
	done
	printf '%s\n' $(HANDOFF_SWEEP_SEEDS) | xargs -P $(NUM_CORES) -I SEED sh -c \
	  '$(HANDOFF_PROBE) +test=alone +cases=$(HANDOFF_SWEEP)/cases +case=sweep_SEED +watchdog_us=100000 \
	    +period_ns=1.111 > $(HANDOFF_SWEEP)/sweep_SEED.log 2>&1'
	python3 tb/probe/handoff_summary.py --all-clean $(addprefix --expect ,$(HANDOFF_SWEEP_EXPECT)) \
	  $(foreach seed,$(HANDOFF_SWEEP_SEEDS),--run $(HANDOFF_SWEEP)/sweep_$(seed).log:$(HANDOFF_SWEEP)/cases/sweep_$(seed)/slices.txt)

# SIGN-OFF
# Both levels rebuilt to GDS and their views, the sign-off command on each,
# engine first, and then the project's own checks. Every step runs, and the
# target fails if any of them failed.
.PHONY: signoff
signoff: views
	status=0; \
	signoff run signoff/cabac_row.toml || status=1; \
	signoff run signoff/cabac_array.toml || status=1; \
	$(MAKE) --no-print-directory cabac_row-check || status=1; \
	$(MAKE) --no-print-directory cabac_array-check || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_LEVEL=cabac_row || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_LEVEL=cabac_array || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_CORNER=slow || status=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_CORNER=fast || status=1; \
	$(MAKE) --no-print-directory figures || status=1; \
	exit $$status

# CLEAN
.PHONY: clean
clean:
	rm -rf build/cabac_row build/cabac_array build/flow
