# Ruff-BTB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_LIST ?= rtl/files.f
BUILD := build/ruff_btb

include tools/tools.mk

RTL_FILES := $(shell grep -v '^[[:space:]]*\(\#\|//\|$$\)' $(RTL_LIST))
SDC_FILES := constraints/ruff_btb_flow.sdc constraints/ruff_btb_func.sdc
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/power.tcl flow/pins.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl

export NUM_THREADS PLATFORM_DIR
export SDC_FILE := constraints/ruff_btb_flow.sdc

.PHONY: synth floorplan place ci-flow check-flow check-floorplan early FORCE

synth: $(BUILD)/synth/ruff_btb.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

# Stamp the content of a stage's inputs, touching the stamp only when that changes
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(@F)) changed"; fi
endef

$(BUILD)/synth.inputs: $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl FORCE
	$(stamp)

$(BUILD)/synth/ruff_btb.v: $(BUILD)/synth.inputs
	@mkdir -p $(@D) $(BUILD)/logs
	SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" $(SYNTH) 2>&1 | tee $(BUILD)/logs/synth.log

$(BUILD)/floorplan.inputs: $(BUILD)/synth/ruff_btb.v $(SDC_FILES) $(FLOORPLAN_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(BUILD)/synth/ruff_btb.v NETLIST=$(BUILD)/synth/ruff_btb.v STAGE_DIR=$(BUILD) \
	    $(PNR) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

$(BUILD)/place.inputs: $(BUILD)/floorplan.odb $(SDC_FILES) $(PLACE_SCRIPTS) FORCE
	$(stamp)

$(BUILD)/place.odb: $(BUILD)/place.inputs
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(BUILD)/floorplan.odb STAGE_DIR=$(BUILD) \
	    $(PNR) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

# Hold the placed design to its constraints, supplies, floorplan and scan targets
check-flow: $(BUILD)/place.odb
	DESIGN_INPUT=$(BUILD)/place.odb STAGE_DIR=$(BUILD) $(PNR) scripts/check_flow.tcl 2>&1 | tee $(BUILD)/logs/check_flow.log

check-floorplan: $(BUILD)/place.odb
	DEF=$(BUILD)/place.def $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

ci-flow: check-flow check-floorplan

early: $(BUILD)/place.odb
	signoff run signoff/ruff_btb.toml --early $(BUILD)/place.def --out build/signoff/ruff_btb.early
