# Own checks of the targets that signoff does not measure, each with a case that it must reject

CHECKS = $(BUILD)/checks
MACRO_MODELS = tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v

.PHONY: outline-check-bad slvt-share-bad reset-sim reset-sim-bad scan-sim scan-sim-bad \
	clock-skew clock-skew-bad rc-fit rc-fit-bad rc-correlation rc-correlation-bad rc-breakdown \
	stage-margins stage-margins-bad tech-setup-bad checks-bad

# every negative case
checks-bad: tech-setup-bad outline-check-bad slvt-share-bad reset-sim-bad scan-sim-bad clock-skew-bad rc-fit-bad \
	rc-correlation-bad stage-margins-bad

$(CHECKS):
	mkdir -p $@

# technology set-up, on a platform whose list bars the hold buffers
tech-setup-bad: | $(CHECKS)
	rm -rf $(CHECKS)/bad_platform
	mkdir -p $(CHECKS)/bad_platform
	cp tests/cases/kit_bars_hold_buffer.mk $(CHECKS)/bad_platform/config.mk
	ln -s $(FLOW_HOME)/platforms/asap7/lib $(CHECKS)/bad_platform/lib
	$(PYTHON) flow/tech_setup.py --platform $(CHECKS)/bad_platform --out $(CHECKS)/tech_bad > $(CHECKS)/tech_setup_bad.log 2>&1; test $$? -ne 0
	grep -q "the kit bars BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L" $(CHECKS)/tech_setup_bad.log

# outline, measured by check-floorplan, against a core far larger than its cells
outline-check-bad: setup | $(CHECKS)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --def tests/cases/outline_sparse.def --settings $(TECH_SETTINGS) > $(CHECKS)/outline_check_bad.log 2>&1; test $$? -ne 0
	grep -q "FAIL utilization 6.7% is outside 52-66%" $(CHECKS)/outline_check_bad.log

# SLVT share, measured by slvt-share
slvt-share-bad: setup | $(CHECKS)
	$(SLVT_SHARE) tests/cases/slvt_heavy.v > $(CHECKS)/slvt_share_bad.log 2>&1; test $$? -ne 0
	grep -q "FAIL, SLVT share 60.0% is over the 25% cap" $(CHECKS)/slvt_share_bad.log

# four-state reset simulation of the synthesized netlist
RESET_NETLIST ?= $(RESULTS)/1_2_yosys.v

reset-sim: | $(CHECKS)
	$(PYTHON) scripts/reset_sim.py $(RESET_NETLIST) --macro-models $(MACRO_MODELS) --out $(CHECKS)/reset_sim

reset-sim-bad: | $(CHECKS)
	$(PYTHON) scripts/reset_sim.py tests/cases/reset_ready_unreset.v --out $(CHECKS)/reset_sim_bad > $(CHECKS)/reset_sim_bad.log 2>&1; test $$? -ne 0
	grep -q "FAIL, X or Z after reset on mac_req_ready" $(CHECKS)/reset_sim_bad.log

# scan shift through every chain, on the netlist written from the database
# Before the clock tree, take 3_place.odb with scan_chains.txt.
SCAN_ODB ?= $(RESULTS)/4_cts.odb
SCAN_CHAINS ?= $(RESULTS)/scan_chains_leaf_order.txt

scan-sim: | $(CHECKS)
	mkdir -p $(CHECKS)/scan_sim
	echo "read_db $(SCAN_ODB); write_verilog $(CHECKS)/scan_sim/stitched.v" > $(CHECKS)/scan_sim/write_netlist.tcl
	$(OPENROAD) -no_splash -exit $(CHECKS)/scan_sim/write_netlist.tcl
	$(PYTHON) scripts/scan_sim.py $(CHECKS)/scan_sim/stitched.v --chains $(SCAN_CHAINS) --macro-models $(MACRO_MODELS) --out $(CHECKS)/scan_sim

scan-sim-bad: | $(CHECKS)
	$(PYTHON) scripts/scan_sim.py tests/cases/scan_se_tied.v --chains tests/cases/scan_se_tied_chains.txt --out $(CHECKS)/scan_sim_bad > $(CHECKS)/scan_sim_bad.log 2>&1; test $$? -ne 0
	grep -q "FAIL, 1 chains do not shift their pattern: 0" $(CHECKS)/scan_sim_bad.log

# clock trees at both corners, from the database after the tree or later
# The flow has no skew setting, so the limit is set here, at a tenth of the core clock period for both trees.
SKEW_ODB ?= $(RESULTS)/4_cts.odb
SKEW_LIMITS = clk_core:125 clk_reg:125
CLOCK_SKEW = $(ORFS) run RUN_SCRIPT=scripts/clock_skew.tcl SKEW_LIMITS="$(SKEW_LIMITS)"

# On the routed block the extracted clock wires are read (SKEW_SPEF); before it, the flow's estimate.
SKEW_SPEF ?=

clock-skew: setup
	$(CLOCK_SKEW) RUN_LOG_NAME_STEM=clock_skew SKEW_DESIGN=$(SKEW_ODB) SKEW_SDC=constraints/func.sdc SKEW_SPEF=$(SKEW_SPEF)

clock-skew-bad: setup | $(CHECKS)
	$(CLOCK_SKEW) RUN_LOG_NAME_STEM=clock_skew_bad SKEW_DESIGN=tests/cases/skewed_tree.def SKEW_SDC=tests/cases/skewed_tree.sdc > $(CHECKS)/clock_skew_bad.log 2>&1; test $$? -ne 0
	grep -q "FAIL, clk_core at slow: skew .* over the 125 ps limit" $(CHECKS)/clock_skew_bad.log

# layer RC fitted to the extraction of the routed block, and the global-route estimate against it
# The fitted table is the one for LAYER_PARASITICS_FILE, which the flow sources in place of the platform's.
ROUTED_ODB ?= $(RESULTS)/6_final.odb
LAYER_RC ?= flow/layer_rc.tcl
EXTRACTED_SPEF = $(CHECKS)/extracted/$(DESIGN_NAME).spef
UNITS_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

FIT_LAYER_RC = $(OPENROAD) -python -exit scripts/fit_layer_rc.py --odb $(ROUTED_ODB) --spef $(EXTRACTED_SPEF) --out $(LAYER_RC)

rc-fit:
	$(FIT_LAYER_RC)

# The extraction for the checks writes its fit beside the SPEF, so the flow's table stays as committed.
$(EXTRACTED_SPEF): $(ROUTED_ODB)
	$(OPENROAD) -python -exit scripts/fit_layer_rc.py --odb $(ROUTED_ODB) --spef $(EXTRACTED_SPEF) --out $(CHECKS)/extracted/layer_rc.tcl

rc-fit-bad: | $(CHECKS)
	$(OPENROAD) -python -exit scripts/fit_layer_rc.py --odb tests/cases/skewed_tree.def --spef $(CHECKS)/rc_fit_bad/extracted.spef \
		--out $(CHECKS)/rc_fit_bad/layer_rc.tcl > $(CHECKS)/rc_fit_bad.log 2>&1; test $$? -ne 0
	grep -q "FAIL, 0 routed nets over 20 um in tests/cases/skewed_tree.def, too few to fit" $(CHECKS)/rc_fit_bad.log

rc-correlation: $(EXTRACTED_SPEF)
	$(OPENROAD) -python -exit scripts/rc_correlation.py --odb $(ROUTED_ODB) --layer-rc $(LAYER_RC) --spef $(EXTRACTED_SPEF) \
		--liberty $(UNITS_LIBERTY) --table $(CHECKS)/rc_correlation.txt

rc-correlation-bad: | $(CHECKS)
	$(PYTHON) scripts/rc_correlation.py --table tests/cases/rc_correlation_high.txt > $(CHECKS)/rc_correlation_bad.log 2>&1; test $$? -ne 0
	grep -q "FAIL, the global-route estimate is outside the limits" $(CHECKS)/rc_correlation_bad.log

# the correlation's per-net error by layer, length, fanout, kind of net, density and coupling
rc-breakdown:
	$(OPENROAD) -python -exit scripts/rc_breakdown.py --odb $(ROUTED_ODB) --table $(CHECKS)/rc_correlation.txt --spef $(EXTRACTED_SPEF) --out $(CHECKS)/rc_breakdown.txt

# post-global-route slack with its margin against extracted slack, on the same routed block
stage-margins: setup $(EXTRACTED_SPEF)
	$(ORFS) run RUN_SCRIPT=scripts/stage_margins.tcl RUN_LOG_NAME_STEM=stage_margins MARGIN_ODB=$(ROUTED_ODB) \
		MARGIN_SDC=constraints/func.sdc MARGIN_SPEF=$(EXTRACTED_SPEF) MARGIN_TABLE=$(CHECKS)/stage_margins.txt

stage-margins-bad: | $(CHECKS)
	MARGIN_TABLE=tests/cases/stage_margins_offset.txt MARGIN_ENDPOINTS=20 $(OPENROAD) -no_splash -exit scripts/stage_margins.tcl > $(CHECKS)/stage_margins_bad.log 2>&1; test $$? -ne 0
	grep -q "FAIL, too few endpoints within 30 ps of their extracted slack" $(CHECKS)/stage_margins_bad.log

# The bench at other fit-window depths. The signed-off bench may not override parameters, so each depth
# builds a copy of the RTL whose top has that FIT_DEPTH default.
BENCH_DEPTHS ?= 16 24
DEPTH_BENCH = $(BUILD)/bench_depths
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES = tb/ampdu_bench_pkg.sv tb/ampdu_aggregator_tb.sv

.PHONY: bench-depths

# every depth runs before the verdict, which needs all runs of each depth to pass
bench-depths: $(addprefix bench-depth-,$(BENCH_DEPTHS))
	status=0; for depth in $(BENCH_DEPTHS); do \
		grep -q "^\([0-9]*\) of \1 runs pass" $(DEPTH_BENCH)/$$depth/runs.txt || { echo "FIT_DEPTH $$depth: runs fail"; status=1; }; \
	done; exit $$status

bench-depth-%:
	rm -rf $(DEPTH_BENCH)/$*
	mkdir -p $(DEPTH_BENCH)/$*/rtl
	cp $(RTL_FILES) $(DEPTH_BENCH)/$*/rtl/
	sed -i 's/parameter int FIT_DEPTH = [0-9]*,/parameter int FIT_DEPTH = $*,/' $(DEPTH_BENCH)/$*/rtl/ampdu_aggregator.sv
	grep -q "parameter int FIT_DEPTH = $*," $(DEPTH_BENCH)/$*/rtl/ampdu_aggregator.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) --Mdir $(DEPTH_BENCH)/$*/obj \
		--top-module ampdu_aggregator_tb -o bench -v $(KIT_CELLS) $(MACRO_MODELS) $(addprefix $(DEPTH_BENCH)/$*/rtl/,$(notdir $(RTL_FILES))) \
		$(BENCH_FILES) > $(DEPTH_BENCH)/$*/build.log 2>&1
	$(PYTHON) scripts/bench_runs.py $(DEPTH_BENCH)/$*/obj/bench --out $(DEPTH_BENCH)/$*/runs > $(DEPTH_BENCH)/$*/runs.txt || true
	cat $(DEPTH_BENCH)/$*/runs.txt
