# ampdu_aggregator: model, bench, flow and sign-off

SIGNOFF_CONFIG = signoff/ampdu_aggregator.toml
SIGNOFF_JOBS ?= 8
PYTEST = python3 -m pytest -q -p no:cacheprovider

include flow/flow.mk
include flow/checks.mk

.PHONY: test ci-flow model-test bench early signoff placement-image floorplan-check-bad

# the test command of CI; the bench and the flow can run side by side (make -j3 test)
test: model-test bench ci-flow checks-bad

# flow through global placement, its screens and the checks that read its results
ci-flow: setup
	$(MAKE) ci-place
	$(MAKE) floorplan-check-bad early reset-sim
	$(MAKE) scan-sim SCAN_ODB=$(RESULTS)/3_3_place_gp.odb SCAN_CHAINS=$(RESULTS)/scan_chains.txt

model-test:
	$(PYTEST) model/tests

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# the floorplan check must reject a ring whose pins face away from its packer
floorplan-check-bad: setup
	$(OPENROAD) -python -exit scripts/check_floorplan.py --def tests/cases/ring_facing_west.def --settings $(TECH_SETTINGS) > $(BUILD)/floorplan_check_bad.log 2>&1; test $$? -ne 0
	grep -q "signal pins on its west edge, expected all on the east edge" $(BUILD)/floorplan_check_bad.log

signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# README picture of the placed block
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef,$(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef,$(KIT_LEF)/fakeram_256x64.lef,$(KIT_LEF)/fakeram7_256x32.lef

placement-image:
	mkdir -p $(BUILD)/picture
	echo "read_db $(RESULTS)/3_place.odb; write_def $(BUILD)/picture/3_place.def" > $(BUILD)/picture/write_def.tcl
	$(OPENROAD) -no_splash -exit $(BUILD)/picture/write_def.tcl
	klayout -zz -rd def_file=$(BUILD)/picture/3_place.def -rd lefs=$(PICTURE_LEFS) -rd out=doc/images/placement.png -r scripts/placement_image.py
