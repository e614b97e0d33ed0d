export DESIGN_NAME = ampdu_aggregator
export PLATFORM = asap7

# kit restrictions, written by flow/tech_setup.py
TECH_SETTINGS = $(WORK_HOME)/tech/tech.mk
ifeq ($(wildcard $(TECH_SETTINGS)),)
$(error $(TECH_SETTINGS) is missing: run make setup first)
endif
include $(TECH_SETTINGS)

# The platform assigns its own list after this file, so ours is an override.
override export DONT_USE_CELLS := $(TECH_DONT_USE_CELLS)

# libraries and corners
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
export SCAN_ENABLE_PORT = scan_en
export SDC_FILE = flow/flow.sdc

# floorplan, written by flow/floorplan.py from the synthesized netlist
FLOORPLAN_SETTINGS = $(WORK_HOME)/floorplan/floorplan.mk
-include $(FLOORPLAN_SETTINGS)
export POST_FLOORPLAN_TCL = flow/scan_flops.tcl
export PDN_TCL = flow/pdn.tcl

# placement
# The addon keeps the target density just over its lower bound (0.60 against 0.57, which counts
# the soft screens at the packer columns). At 0.20 the target was 0.64 over 0.54, and the placer
# left the south-west and east corners empty.
export PLACE_DENSITY_LB_ADDON = 0.05
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scan_chains.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
# Slew is repaired to 80% of the limit, because the flow read some long scan nets 40% under
# extraction in route-5 (270 ps against 481 ps).
export SLEW_MARGIN = 20

# scan chains, stitched by location after global placement
# The register clock's chains take the top port indices, which both SDC files name.
export SCAN_MAX_CHAIN_FLOPS = 400
export SCAN_CLOCK_PORTS = clk_reg:79 clk_core:0-78

# clock tree
# Levels are balanced across the clock gates; without it gated registers got their clock 50 to
# 110 ps before ungated ones at the fast corner. CTS_ARGS replaces the flow's own arguments.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC_FILE = flow/flow.sdc
export HOLD_SLACK_MARGIN = 10
# Hold is repaired after the tree with placement parasitics, once the chains follow the clock
# leaves, and what is left after global route. Both steps are capped (percent of instances).
export CTS_HOLD_BUFFER_PERCENT = 6
# Last-gasp repair ran for hundreds of passes without gain on this block.
export SKIP_LAST_GASP = 1

# Layer RC fitted to the extraction of route-3 (make rc-fit); the platform's table gave M2
# twice the capacitance that extraction finds.
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# routing
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_HOLD_BUFFER_PERCENT = 3
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route.tcl
# Detailed routing is bounded so that a run that does not converge ends with its markers reported.
export DETAILED_ROUTE_END_ITERATION = 20

# final report
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl

export SKIP_REPORT_METRICS = 1
