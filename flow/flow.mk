DESIGN_NAME ?= ampdu_aggregator
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES = 4
# threads of global and detailed routing and the final stage; a run's record names both counts
ROUTE_CORES = $(NUM_CORES)
BUILD ?= build/$(DESIGN_NAME)

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

# The flow's own Makefile is not safe under parallel make, so it always runs serially.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
	RTL_FILES="$(RTL_FILES)" TMPDIR=/tmp
ORFS_ROUTE = $(ORFS) NUM_CORES=$(ROUTE_CORES)
RESULTS = $(BUILD)/results/asap7/$(DESIGN_NAME)/base

# A stage is redone when the content of its inputs changes (flow/stage_stamp.py), not their dates.
STAMP = $(PYTHON) flow/stage_stamp.py --build $(BUILD) --design $(DESIGN_NAME) --rtl $(RTL_FILES) \
	--setting NUM_CORES=$(NUM_CORES)
STAMP_ROUTE = $(STAMP) --setting ROUTE_CORES=$(ROUTE_CORES)
TECH_SETTINGS = $(BUILD)/tech/tech.mk

.PHONY: setup synth floorplan place cts global-route route finish eco supply-bumps layout-image routed-image ci-place check-floorplan slvt-share timing-place

# kit restrictions
setup: $(TECH_SETTINGS)

$(TECH_SETTINGS): flow/tech_setup.py
	$(PYTHON) flow/tech_setup.py --out $(BUILD)/tech

# synthesis
# ORFS copies the SDC only when it synthesizes, so a constraint change is copied here.
$(RESULTS)/1_2_yosys.sdc: flow/flow.sdc constraints/func.sdc
	if [ -f $(RESULTS)/1_2_yosys.v ]; then cp flow/flow.sdc $@; fi

synth: setup $(RESULTS)/1_2_yosys.sdc
	$(STAMP) check synth
	$(ORFS) synth
	$(STAMP) record synth

# floorplan, sized from the synthesized netlist
floorplan: synth
	$(PYTHON) flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --out $(BUILD)/floorplan
	$(STAMP) check floorplan
	$(ORFS) floorplan
	$(STAMP) record floorplan

# placement, each step saved as its own database
CHECK_FLOORPLAN = $(OPENROAD) -python -exit scripts/check_floorplan.py --settings $(TECH_SETTINGS) --odb
SLVT_SHARE = $(OPENROAD) -python -exit scripts/slvt_share.py --limit-from $(TECH_SETTINGS)

place: floorplan
	$(STAMP) check place
	$(ORFS) place
	$(STAMP) record place
	$(CHECK_FLOORPLAN) $(RESULTS)/3_place.odb
	$(SLVT_SHARE) $(RESULTS)/3_place.odb

# clock tree, routing and the GDS, each stage saved as its own database
cts: place
	$(STAMP) check cts
	$(ORFS) cts
	$(STAMP) record cts

global-route: cts
	$(STAMP_ROUTE) check grt
	$(ORFS_ROUTE) grt
	$(STAMP_ROUTE) record grt

# Detailed routing with jemalloc in place of the C library's allocator. With the C library, route-6's
# router held 45 GB after its first pass on twelve threads and its second pass swapped; with jemalloc
# the same first pass held 10.6 GB at 30% (36.2 GB with the C library), with the same 33 GB peak,
# and took 3 min 48 s from 20% to 30% of the pass against 3 min 12 s.
DRT_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

# With ROUTE_STEP_PASSES above 0, detailed routing runs in steps (at most ROUTE_STEP_LIMIT), each
# saved as results/.../route_step<N>.odb, so that a run stopped between steps goes on from the last
# one. The first step runs the router's own passes 0 to ROUTE_STEP_PASSES; each later step continues
# from the saved wires with ROUTE_STEP_REPAIRS repair passes, and an antenna step of its own follows
# the last (flow/route_step.tcl, runs drt-resume-1 and drt-resume-2). 0 routes in one go. A later
# step's incremental pass costs about as much as a full pass, so later steps carry more passes.
ROUTE_STEP_PASSES ?= 0
ROUTE_STEP_REPAIRS ?= $(ROUTE_STEP_PASSES)
ROUTE_STEP_LIMIT ?= 6
STAMP_DRT = $(STAMP_ROUTE) --setting DRT_MALLOC=$(DRT_MALLOC) \
	$(if $(filter-out 0,$(ROUTE_STEP_PASSES)),--setting ROUTE_STEP=$(ROUTE_STEP_PASSES)/$(ROUTE_STEP_REPAIRS)/$(ROUTE_STEP_LIMIT))

route: global-route
	test -f $(DRT_MALLOC) || { echo "route: $(DRT_MALLOC) missing (apt package libjemalloc2)"; exit 1; }
	$(STAMP_DRT) check route
	if [ $(ROUTE_STEP_PASSES) -gt 0 ]; then \
	  LD_PRELOAD=$(DRT_MALLOC) flow/route_steps.sh $(RESULTS) \
	    "$$(cat $(BUILD)/stamps/grt.sha256) $(ROUTE_STEP_PASSES) $(ROUTE_CORES) $(DRT_MALLOC)" \
	    $(ROUTE_STEP_PASSES) $(ROUTE_STEP_REPAIRS) $(ROUTE_STEP_LIMIT) -- $(ORFS_ROUTE); \
	fi
	LD_PRELOAD=$(DRT_MALLOC) $(ORFS_ROUTE) route
	$(STAMP_DRT) record route

finish: route
	$(STAMP_ROUTE) check finish
	$(ORFS_ROUTE) finish
	$(STAMP_ROUTE) record finish

# Timing ECO on the routed block, as a flow variant of its own (make signoff runs it). It reads the
# final stage's extraction at both corners (sign-off's rule file; the kit has one), or sign-off's
# parasitics with ECO_SPEF_SLOW and ECO_SPEF_FAST. Its results, 6_final.* under eco/, are the
# block's final files.
ECO_RESULTS = $(BUILD)/results/asap7/$(DESIGN_NAME)/eco
ECO_LOGS = $(BUILD)/logs/asap7/$(DESIGN_NAME)/eco
ECO_SPEF_SLOW ?= $(RESULTS)/6_final.spef
ECO_SPEF_FAST ?= $(ECO_SPEF_SLOW)
ECO_HOLD_BUFFER_PERCENT ?= 1
ECO_HOLD_SLACK_MARGIN ?= 3
ECO_SLEW_MARGIN ?= 5
# Setup is repaired to a margin because wires that the ECO routes again extract a little apart from its
# estimate (run eco-6: +0.1 ps estimated, -0.4 ps at sign-off).
ECO_SETUP_MARGIN ?= 2
# 0 keeps the threshold-voltage swaps and lets the misses that they leave stand, with no ECO routing.
# On this block the repairs that change wires cleared every slew and capacitance miss but left setup at
# -0.4 ps, and their routing took 2 h 15 min from an incremental pass over the whole die (run eco-6),
# so the release runs without them.
ECO_WIRE_REPAIRS ?= 0
ECO_SESSION = $(ORFS_ROUTE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco.tcl \
	ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) \
	ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) ECO_HOLD_SLACK_MARGIN=$(ECO_HOLD_SLACK_MARGIN) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_WIRE_REPAIRS=$(ECO_WIRE_REPAIRS)
STAMP_ECO = $(STAMP_ROUTE) --setting DRT_MALLOC=$(DRT_MALLOC) --setting ECO_SPEF=$(ECO_SPEF_SLOW),$(ECO_SPEF_FAST) \
	--setting ECO_HOLD=$(ECO_HOLD_BUFFER_PERCENT),$(ECO_HOLD_SLACK_MARGIN),$(ECO_SLEW_MARGIN),$(ECO_SETUP_MARGIN) \
	--setting ECO_WIRE_REPAIRS=$(ECO_WIRE_REPAIRS)

eco: finish
	test -f $(DRT_MALLOC) || { echo "eco: $(DRT_MALLOC) missing (apt package libjemalloc2)"; exit 1; }
	$(STAMP_ECO) check eco
	if [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	  mkdir -p $(ECO_RESULTS) $(ECO_LOGS) && \
	  key=$$($(STAMP_ECO) digest eco) && \
	  if [ "$$(cat $(ECO_RESULTS)/eco_repaired.key 2>/dev/null)" != "$$key" ]; then \
	    rm -f $(ECO_RESULTS)/eco_repaired.* $(ECO_RESULTS)/eco_route.destroy && \
	    cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco.odb && \
	    cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco.sdc && \
	    $(ECO_SESSION) ECO_PASS=swaps RUN_LOG_NAME_STEM=eco_repair && \
	    if [ -f $(ECO_RESULTS)/eco_repaired.wires ]; then \
	      $(ECO_SESSION) ECO_PASS=wires RUN_LOG_NAME_STEM=eco_repair_wires; \
	    fi && \
	    echo "$$key" > $(ECO_RESULTS)/eco_repaired.key; \
	  fi && \
	  LD_PRELOAD=$(DRT_MALLOC) flow/drt_retry.sh $(ECO_LOGS)/6_0_eco_route.log $(ECO_RESULTS)/eco_route.destroy -- \
	    $(ORFS_ROUTE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	    ECO_ROUTE_DESTROY=$(abspath $(ECO_RESULTS))/eco_route.destroy && \
	  $(ORFS_ROUTE) FLOW_VARIANT=eco do-6_report do-gds; \
	fi
	# the flow's finish copies the route stage's SDC to 6_final.sdc; the variant has no route stage
	cp -p $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(STAMP_ECO) record eco

# supply bumps, printed as signoff's [power] sources
supply-bumps:
	BUMP_ODB=$(RESULTS)/6_final.odb $(OPENROAD) -no_splash -exit flow/supply_bumps.tcl

layout-image:
	klayout -zz -rd gds=$(ECO_RESULTS)/6_final.gds -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd out=$(BUILD)/$(DESIGN_NAME).png -r flow/layout_image.py

# the same picture of a routed database without a GDS, such as a saved routing step (IMAGE_ODB)
IMAGE_ODB ?= $(RESULTS)/5_route.odb
IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(ADDITIONAL_LEFS_ALL)
ADDITIONAL_LEFS_ALL = $(foreach macro,fakeram7_256x32 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

routed-image:
	mkdir -p $(BUILD)/picture
	echo "read_db $(IMAGE_ODB); write_def $(abspath $(BUILD))/picture/routed.def" > $(BUILD)/picture/routed_def.tcl
	$(OPENROAD) -no_splash -exit $(BUILD)/picture/routed_def.tcl
	klayout -zz -rd def_file=$(BUILD)/picture/routed.def -rd lefs="$(IMAGE_LEFS)" \
		-rd out=$(BUILD)/$(DESIGN_NAME)_routed.png -r flow/layout_image_def.py

check-floorplan:
	$(CHECK_FLOORPLAN) $(RESULTS)/3_place.odb

SLVT_ODB ?= $(RESULTS)/3_place.odb

slvt-share:
	$(SLVT_SHARE) $(SLVT_ODB)

# placed timing in functional mode, both corners, with placement parasitics
timing-place:
	$(ORFS) run RUN_SCRIPT=flow/report_timing.tcl REPORT_ODB=3_place.odb REPORT_SDC=constraints/func.sdc RUN_LOG_NAME_STEM=timing_place

# CI: the flow through its skip-IO global placement and pin placement, the chains stitched there
# by the flow's stitch script (flow/ci_stitch.tcl), then the constraint, macro and supply screens in
# each mode. The screens only read the placed database, so they run side by side.
CI_DIR = $(BUILD)/ci
CI_ODB = $(CI_DIR)/ci_place.odb
SCREEN = $(ORFS) run RUN_SCRIPT=flow/ci_screen.tcl SCREEN_ODB=$(abspath $(CI_ODB))

.PHONY: ci-screen-flow ci-screen-func ci-screen-shift ci-place-checks

ci-place: floorplan
	$(ORFS) 3_2_place_iop
	mkdir -p $(CI_DIR)
	$(ORFS) run RUN_SCRIPT=flow/ci_stitch.tcl RUN_LOG_NAME_STEM=ci_stitch CI_DIR=$(abspath $(CI_DIR))

ci-screen-flow: ci-place
	$(SCREEN) RUN_LOG_NAME_STEM=ci_screen_flow SCREEN_SDC=flow/flow.sdc SCREEN_ENDPOINTS=1

ci-screen-func: ci-place
	$(SCREEN) RUN_LOG_NAME_STEM=ci_screen_func SCREEN_SDC=constraints/func.sdc SCREEN_ENDPOINTS=1

# OpenSTA passes no clock through a clock gate whose SE is held at 1, so in shift mode the
# registers behind gates look unclocked: that mode is screened for names only, and signoff
# --early judges its endpoints.
ci-screen-shift: ci-place
	$(SCREEN) RUN_LOG_NAME_STEM=ci_screen_shift SCREEN_SDC=constraints/shift.sdc SCREEN_ENDPOINTS=0

ci-place-checks: ci-place
	$(CHECK_FLOORPLAN) $(CI_ODB) --global-placement
	$(SLVT_SHARE) $(CI_ODB)
