# ampdu_aggregator: model, bench, flow and sign-off

SIGNOFF_CONFIG = signoff/ampdu_aggregator.toml
SIGNOFF_JOBS ?= 8
PYTEST = python3 -m pytest -q -p no:cacheprovider

include flow/flow.mk
include flow/checks.mk

.PHONY: test ci-flow ci-early ci-scan-sim ci-reset-sim model-test bench early signoff own-checks handoff placement-image floorplan-check-bad spare-proof spare-proof-bad

# the test command of CI (make -j3 test)
# The flow is the longest chain, so it starts first, and the bench and the short checks take the other jobs.
test: ci-flow bench model-test checks-bad spare-proof spare-proof-bad

# flow through global placement, its screens and the checks that read its results
# Everything after synthesis or placement that only reads their results runs side by side, the
# early sign-off first because it is the longest.
ci-flow: ci-early ci-scan-sim ci-screen-flow ci-screen-func ci-screen-shift ci-place-checks ci-reset-sim floorplan-check-bad

ci-early: ci-place
	$(MAKE) early

ci-scan-sim: ci-place
	$(MAKE) scan-sim SCAN_ODB=$(RESULTS)/3_3_place_gp.odb SCAN_CHAINS=$(RESULTS)/scan_chains.txt

ci-reset-sim: synth
	$(MAKE) reset-sim

model-test:
	$(PYTEST) model/tests

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# the floorplan check must reject a ring whose pins face away from its packer
floorplan-check-bad: setup
	$(OPENROAD) -python -exit scripts/check_floorplan.py --def tests/cases/ring_facing_west.def --settings $(TECH_SETTINGS) > $(BUILD)/floorplan_check_bad.log 2>&1; test $$? -ne 0
	grep -q "signal pins on its west edge, expected all on the east edge" $(BUILD)/floorplan_check_bad.log

# The descriptor queue never loads a slot's spare pair while its newest even entry waits unpaired,
# proved by induction. This makes the mutant of the spare count's zero test in that state equivalent.
spare-proof:
	formal/run_spare_proof.sh rtl $(BUILD)/formal

# the proof must fail on a queue that fetches the word of an unpaired even entry
spare-proof-bad:
	mkdir -p $(BUILD)/formal/bad_rtl
	sed 's/ \&\& !unpaired//' rtl/descriptor_queue.sv > $(BUILD)/formal/bad_rtl/descriptor_queue.sv
	formal/run_spare_proof.sh $(BUILD)/formal/bad_rtl $(BUILD)/formal/bad; test $$? -ne 0
	grep -q "model found for base case: FAIL" $(BUILD)/formal/bad/spare_proof.log

# the whole sign-off from a clean checkout: the flow to GDS, the command, then the own checks
# Every step runs even when an earlier one fails; the listed misses are in signoff/pending.
signoff: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k own-checks SLVT_ODB=$(RESULTS)/6_final.odb SCAN_ODB=$(RESULTS)/6_final.odb SKEW_ODB=$(RESULTS)/6_final.odb || status=1; \
	exit $$status

own-checks: check-floorplan slvt-share reset-sim scan-sim clock-skew rc-correlation stage-margins checks-bad

# hand-off views: GDS, abstract LEF, Liberty for each corner in a session of its own, netlist, SPEF, SDC
# With several corners loaded, the fast view takes the slow clock-to-output, which would hide hold at the top.
# write_timing_model adds the input driving cell's delay to every arc, so the views are written from
# the final SDC without it.
HANDOFF = $(BUILD)/handoff

handoff:
	mkdir -p $(HANDOFF)
	grep -v "^set_driving_cell" $(RESULTS)/6_final.sdc > $(RESULTS)/6_view.sdc
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner || exit 1; \
		cp $(RESULTS)/$(DESIGN_NAME)_$$corner.lib $(HANDOFF)/; \
	done
	cp $(RESULTS)/$(DESIGN_NAME).lef $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(HANDOFF)/
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/

# README picture of the placed block
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef,$(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef,$(KIT_LEF)/fakeram_256x64.lef,$(KIT_LEF)/fakeram7_256x32.lef

placement-image:
	mkdir -p $(BUILD)/picture
	echo "read_db $(RESULTS)/3_place.odb; write_def $(BUILD)/picture/3_place.def" > $(BUILD)/picture/write_def.tcl
	$(OPENROAD) -no_splash -exit $(BUILD)/picture/write_def.tcl
	klayout -zz -rd def_file=$(BUILD)/picture/3_place.def -rd lefs=$(PICTURE_LEFS) -rd out=doc/images/placement.png -r scripts/placement_image.py
