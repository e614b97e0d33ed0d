# ampdu_aggregator: model, bench, flow and sign-off

SIGNOFF_CONFIG = signoff/ampdu_aggregator.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_STEPS ?= 4
PYTEST = python3 -m pytest -q -p no:cacheprovider

include flow/flow.mk
include flow/checks.mk

.PHONY: density-map test ci-flow ci-early ci-scan-sim ci-reset-sim model-test bench early signoff signoff-command own-checks-final own-checks handoff handoff-figures rc-refit placement-image floorplan-check-bad store-proof store-proof-bad \
	ring-proof ring-proof-bad

# the test command of CI (make -j3 test)
# The flow is the longest chain, so it starts first, and the bench and the short checks take the other jobs.
test: ci-flow bench model-test checks-bad store-proof store-proof-bad ring-proof ring-proof-bad

# flow through the skip-IO global placement with the chains stitched there, its screens and the
# checks that read its results
# Everything after synthesis or placement that only reads their results runs side by side, the
# early sign-off first because it is the longest.
ci-flow: ci-early ci-scan-sim ci-screen-flow ci-screen-func ci-screen-shift ci-place-checks ci-reset-sim floorplan-check-bad

ci-early: ci-place
	$(MAKE) early EARLY_ODB=$(CI_ODB)

ci-scan-sim: ci-place
	$(MAKE) scan-sim SCAN_ODB=$(CI_ODB) SCAN_CHAINS=$(CI_DIR)/scan_chains.txt

ci-reset-sim: synth
	$(MAKE) reset-sim

model-test:
	$(PYTEST) model/tests

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

EARLY_ODB ?= $(RESULTS)/3_3_place_gp.odb
early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_ODB) -j $(SIGNOFF_JOBS) --out build/signoff/early

# the floorplan check must reject a ring whose pins face away from its packer
floorplan-check-bad: setup
	$(OPENROAD) -python -exit scripts/check_floorplan.py --def tests/cases/ring_facing_west.def --settings $(TECH_SETTINGS) > $(BUILD)/floorplan_check_bad.log 2>&1; test $$? -ne 0
	grep -q "signal pins on its west edge, expected all on the east edge" $(BUILD)/floorplan_check_bad.log

# Store bounds of a fit window, proved by induction: the window never holds more entries than it compares
# (2 x FIT_DEPTH, at most 32), window and backlog together hold every uncommitted entry, and the backlog never overflows.
store-proof:
	formal/run_store_proof.sh rtl $(BUILD)/formal

# the proof must fail on a window whose refill ignores its room
store-proof-bad:
	mkdir -p $(BUILD)/formal/bad_rtl
	sed "s/        moves = 3'(room);/        moves = moves;/" rtl/fit_window.sv > $(BUILD)/formal/bad_rtl/fit_window.sv
	formal/run_store_proof.sh $(BUILD)/formal/bad_rtl $(BUILD)/formal/bad; test $$? -ne 0
	grep -q "proof did fail" $(BUILD)/formal/bad/store_proof.log

# Descriptor ring bound, proved by induction on the request intake and the descriptor queues: no slot's ring holds
# more than its 64 entries, because the list check at each header keeps room for every length its picks commit.
ring-proof:
	formal/run_ring_proof.sh rtl $(BUILD)/formal

# the proof must fail on a check that leaves out the pick of the header being taken
ring-proof-bad:
	mkdir -p $(BUILD)/formal/ring_bad_rtl
	sed "s/picks_fit\[u\]\[2'(head_before) + 2'd1\];/picks_fit[u][2'(head_before)];/" rtl/request_intake.sv \
		> $(BUILD)/formal/ring_bad_rtl/request_intake.sv
	cp rtl/descriptor_queue.sv $(BUILD)/formal/ring_bad_rtl/
	formal/run_ring_proof.sh $(BUILD)/formal/ring_bad_rtl $(BUILD)/formal/ring_bad; test $$? -ne 0
	grep -q "^room .*FAIL$$" $(BUILD)/formal/ring_bad/ring_proof.log

# the whole sign-off from a clean checkout: the flow to GDS, the timing ECO, then the command and,
# side by side with it, the own checks on the ECO's final files (the RC correlation and stage margins
# judge the routed block's own estimates, before the ECO). Every step runs even when an earlier one
# fails; the listed misses are in signoff/pending.
FINAL = $(ECO_RESULTS)/6_final

signoff: eco
	$(MAKE) -k -j $(SIGNOFF_STEPS) signoff-command own-checks-final

signoff-command:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# the own checks side by side with the command, in the job slots that it leaves
own-checks-final:
	$(MAKE) -k own-checks SLVT_ODB=$(FINAL).odb SCAN_ODB=$(FINAL).odb SKEW_ODB=$(FINAL).odb SKEW_SPEF=$(FINAL).spef

own-checks: check-floorplan slvt-share reset-sim scan-sim clock-skew rc-correlation stage-margins checks-bad

# layer RC for a new block: route it with the table in force, fit a new table to its extraction
# into flow/layer_rc.tcl, and judge the new table against the same extraction
rc-refit: finish
	$(MAKE) rc-fit
	$(MAKE) -k rc-correlation stage-margins

# hand-off views from the files of the final stage, with a manifest
# With several corners loaded, the fast view takes the slow clock-to-output, which would hide hold at the top.
# write_timing_model adds the input driving cell's delay to every arc, so the views are written from
# the final SDC without it. Run it as make -j2 handoff to write both corners side by side.
HANDOFF = $(BUILD)/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
FINAL_FILES = $(addprefix $(FINAL).,odb gds v sdc spef)
HANDOFF_SESSION = $(ORFS) FLOW_VARIANT=eco run HANDOFF_DIR=$(abspath $(HANDOFF)) VIEW_SPEF=$(abspath $(FINAL).spef)
HANDOFF_PORTS = phy_lane_valid[0] phy_len_valid mac_req_ready reg_ack scan_out[0]
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .v _slow.spef _fast.spef _slow.lib _fast.lib _func.sdc _shift.sdc) \
	$(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc

handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) flow/handoff_manifest.py
	$(PYTHON) flow/handoff_manifest.py --handoff $(HANDOFF) --results $(ECO_RESULTS) --design $(DESIGN_NAME) \
		--run "$(HANDOFF_RUN)" --commit "$(HANDOFF_COMMIT)"

$(HANDOFF)/.started: $(FINAL_FILES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	touch $@

$(HANDOFF)/$(DESIGN_NAME).gds: $(HANDOFF)/.started
	cp $(FINAL).gds $@

$(HANDOFF)/$(DESIGN_NAME).v: $(HANDOFF)/.started
	cp $(FINAL).v $@

# The kit has one extraction rule set, so the slow and the fast corner share the final extraction.
$(HANDOFF)/$(DESIGN_NAME)_%.spef: $(HANDOFF)/.started
	cp $(FINAL).spef $@

$(HANDOFF)/%.sdc: constraints/%.sdc $(HANDOFF)/.started
	cp $< $@

$(HANDOFF)/$(DESIGN_NAME)_view.sdc: $(HANDOFF)/.started
	grep -v "^set_driving_cell" $(FINAL).sdc > $@

# one session for each corner; the slow one also writes the abstract
$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(HANDOFF)/$(DESIGN_NAME)_view.sdc flow/abstract.tcl
	$(HANDOFF_SESSION) RUN_SCRIPT=flow/abstract.tcl RUN_LOG_NAME_STEM=handoff_$* CORNERS=$* \
		VIEW_SDC=$(abspath $<) VIEW_LEF=$(if $(filter slow,$*),1,0) VIEW_PORTS="$(HANDOFF_PORTS)"

# each mode's constraints with the port budgets resolved on the routed tree; shift also lists the chains
$(HANDOFF)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc $(HANDOFF)/.started flow/mode_sdc.tcl flow/scan_chain_list.tcl
	$(HANDOFF_SESSION) RUN_SCRIPT=flow/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_$* MODE=$* MODE_SDC=$(abspath $<)

# outline and pin edges of the abstract, clock-to-output at both corners, netlist cells and SPEF nets
handoff-figures:
	$(PYTHON) flow/handoff_figures.py --handoff $(HANDOFF) --design $(DESIGN_NAME) --ports $(HANDOFF_PORTS)

# README picture of the placed block
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef,$(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef,$(KIT_LEF)/fakeram_256x64.lef,$(KIT_LEF)/fakeram7_256x32.lef

placement-image:
	mkdir -p $(BUILD)/picture
	echo "read_db $(RESULTS)/3_place.odb; write_def $(BUILD)/picture/3_place.def" > $(BUILD)/picture/write_def.tcl
	$(OPENROAD) -no_splash -exit $(BUILD)/picture/write_def.tcl
	klayout -zz -rd def_file=$(BUILD)/picture/3_place.def -rd lefs=$(PICTURE_LEFS) -rd out=doc/images/placement.png -r scripts/placement_image.py

# placed density in 10 um bins of one or more databases, side by side in the order given
DENSITY_ODBS ?= $(RESULTS)/3_place.odb
DENSITY_MAP ?= $(BUILD)/density/density_map.png

density-map:
	rm -rf $(BUILD)/density
	mkdir -p $(BUILD)/density
	index=0; for odb in $(DENSITY_ODBS); do \
		index=$$((index + 1)); \
		DENSITY_ODB=$$odb DENSITY_BIN_UM=10 DENSITY_TABLE=$(BUILD)/density/$$index.txt $(OPENROAD) -no_splash -exit scripts/density_map.tcl || exit 1; \
	done
	$(PYTHON) scripts/density_map_png.py --out $(DENSITY_MAP) $$(ls $(BUILD)/density/*.txt | sort -V)
