DESIGN_NAME ?= ampdu_aggregator
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 4
BUILD ?= build/$(DESIGN_NAME)

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
	RTL_FILES="$(RTL_FILES)" TMPDIR=/tmp
RESULTS = $(BUILD)/results/asap7/$(DESIGN_NAME)/base
REPORTS = $(BUILD)/reports/asap7/$(DESIGN_NAME)/base
LOGS = $(BUILD)/logs/asap7/$(DESIGN_NAME)/base

.PHONY: setup synth floorplan place ci-place check-floorplan slvt-share

# kit restrictions
setup: $(BUILD)/tech/tech.mk

$(BUILD)/tech/tech.mk: flow/tech_setup.py
	$(PYTHON) flow/tech_setup.py --out $(BUILD)/tech

# synthesis
synth: setup
	$(ORFS) synth

# floorplan, sized from the synthesized netlist
$(BUILD)/floorplan/floorplan.mk: $(RESULTS)/1_2_yosys.v flow/floorplan.py flow/floorplan.toml
	$(PYTHON) flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --out $(BUILD)/floorplan

$(RESULTS)/1_2_yosys.v: synth

floorplan: synth $(BUILD)/floorplan/floorplan.mk
	$(ORFS) floorplan

# placement, every step saved as its own database
place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory check-floorplan slvt-share

check-floorplan:
	$(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -python -exit scripts/check_floorplan.py \
		--odb $(RESULTS)/3_place.odb --settings $(BUILD)/tech/tech.mk

slvt-share:
	$(PYTHON) scripts/slvt_share.py --limit-from $(BUILD)/tech/tech.mk $(RESULTS)/3_place.v

# CI: through global placement, then the constraint and layout screens
ci-place: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -exit -no_init -threads $(NUM_CORES) flow/ci_screen.tcl
