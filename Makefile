# Ruff-BTB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_LIST ?= rtl/files.f

# Speed grade: unset for the released 900 MHz grade ruff_btb, 1g for the 1 GHz grade ruff_btb_1g. Each grade
# has its own sign-off configuration, constraints, build folder and timing models; the 1 GHz grade's files
# set its period and source the 900 MHz grade's.
GRADE ?=
ifeq ($(GRADE),)
GRADE_NAME := ruff_btb
CORE_PERIOD_PS := 1111
else ifeq ($(GRADE),1g)
GRADE_NAME := ruff_btb_1g
CORE_PERIOD_PS := 1000
else
$(error GRADE is unset for ruff_btb or 1g for ruff_btb_1g, not $(GRADE))
endif

# Functional ECO: ECO=1 builds the grade's ECO 1 part (ruff_btb_eco1, ruff_btb_1g_eco1) from the grade's
# released routed database, with the RTL as eco/ patches it. The grade's constraints stay.
ECO ?=
ifeq ($(ECO),)
DESIGN_NAME := $(GRADE_NAME)
else ifeq ($(ECO),1)
DESIGN_NAME := $(GRADE_NAME)_eco1
else
$(error ECO is unset for a released grade or 1 for its ECO 1 part, not $(ECO))
endif
BUILD := build/$(DESIGN_NAME)
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
FLOW_SDC := constraints/$(GRADE_NAME)_flow.sdc
FUNC_SDC := constraints/$(GRADE_NAME)_func.sdc

include tools/tools.mk

RTL_FILES := $(shell grep -v '^[[:space:]]*\(\#\|//\|$$\)' $(RTL_LIST))
# An ECO part synthesizes the patched copy of every file
ifneq ($(ECO),)
ECO_SOURCES := $(BUILD)/src
RELEASED_RTL_FILES := $(RTL_FILES)
RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RELEASED_RTL_FILES))
endif
SDC_FILES := $(sort constraints/ruff_btb_flow.sdc constraints/ruff_btb_func.sdc $(FLOW_SDC) $(FUNC_SDC))
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/power.tcl flow/pins.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/scan_chains.txt

export NUM_THREADS PLATFORM_DIR CORE_PERIOD_PS
export SDC_FILE := $(FLOW_SDC)
# Layout settings that only a faster grade takes read GRADE; ruff_btb leaves it out of the environment.
ifneq ($(GRADE),)
export GRADE
endif

.PHONY: synth synth-trial floorplan place ci ci-bench ci-eco ci-tests ci-grade own-checks signoff ci-flow check-flow check-floorplan check-vt-mix equiv early picture lookup-slack path-classes cell-census scan-links doc-picture FORCE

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

$(BUILD)/place.def $(BUILD)/place.v: $(BUILD)/place.odb ;

# Synthesize with parameters overridden, apart from the main build, such as SYNTH_PARAMETERS=INSTALL_WIDTH=2
space := $(subst ,, )
TRIAL_NAME = $(subst $(space),_,$(subst =,_,$(strip $(SYNTH_PARAMETERS))))
synth-trial: $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	@test -n "$(SYNTH_PARAMETERS)" || { echo "synth-trial needs SYNTH_PARAMETERS, such as INSTALL_WIDTH=2"; exit 1; }
	@mkdir -p $(BUILD)/trial/$(TRIAL_NAME) $(BUILD)/logs
	SYNTH_DIR=$(BUILD)/trial/$(TRIAL_NAME) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" RTL_FILES="$(RTL_FILES)" \
	    $(SYNTH) 2>&1 | tee $(BUILD)/logs/synth_$(TRIAL_NAME).log

# Hold the placed design to its constraints, supplies, floorplan and scan targets
check-flow: $(BUILD)/place.odb
	DESIGN_INPUT=$(BUILD)/place.odb STAGE_DIR=$(BUILD) $(PNR) scripts/check_flow.tcl 2>&1 | tee $(BUILD)/logs/check_flow.log

check-floorplan: $(BUILD)/place.odb
	DEF=$(BUILD)/place.def $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

ci-flow: check-flow check-floorplan

# Prove the placed netlist, scan chains included, equal to the RTL with scan held off
equiv: $(BUILD)/place.odb
	$(run_equiv)

early: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/logs
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --early $(BUILD)/place.def --out build/signoff/$(DESIGN_NAME).early \
	    2>&1 | tee $(BUILD)/logs/early.log

# Report the setup slack at SS of each bank's lookup path; give SPEF for a routed database
LOOKUP_DATABASE ?= $(BUILD)/place.odb
lookup-slack: $(LOOKUP_DATABASE)
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(LOOKUP_DATABASE) SDC_FILE=$(FUNC_SDC) \
	    $(PNR) scripts/lookup_slack.tcl 2>&1 | tee $(BUILD)/logs/lookup_slack.log

# Sort the setup endpoints of a routed database under SLACK_MAX (ps, 0 by default) into path classes, at SS under
# the grade's functional constraints; CLASS_DATABASE and CLASS_SPEF may name another grade's layout
CLASS_DATABASE ?= $(BUILD)/final.odb
CLASS_SPEF ?= $(CLASS_DATABASE:.odb=.spef)
SLACK_MAX ?= 0
path-classes: $(CLASS_DATABASE)
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(CLASS_DATABASE) SPEF=$(CLASS_SPEF) SDC_FILE=$(FUNC_SDC) SLACK_MAX=$(SLACK_MAX) \
	    $(if $(CLASS_TABLE),CLASS_TABLE=$(CLASS_TABLE)) $(PNR) scripts/path_classes.tcl 2>&1 | tee $(BUILD)/logs/path_classes.log

# Count a stage's cells by origin and by unit, from the names that synthesis and each layout step give them
CENSUS_DATABASE ?= $(BUILD)/route.odb
cell-census: $(CENSUS_DATABASE)
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(CENSUS_DATABASE) $(PNR) scripts/cell_census.tcl 2>&1 | tee $(BUILD)/logs/cell_census.log

# Sort a routed database's scan links by the clock nets and gates of their flops, with hold at FF
SCAN_LINKS_DATABASE ?= $(BUILD)/final.odb
scan-links: $(SCAN_LINKS_DATABASE)
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(SCAN_LINKS_DATABASE) SPEF=$(SPEF) SCAN_LINKS_DIR=$(BUILD)/scan_links \
	    $(PNR) scripts/scan_links.tcl 2>&1 | tee $(BUILD)/logs/scan_links.log

# Draw the layout of each stage written as DEF
$(BUILD)/%.png: $(BUILD)/%.def scripts/picture.tcl
	@mkdir -p $(BUILD)/logs
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(VIEW) scripts/picture.tcl 2>&1 | tee $(BUILD)/logs/picture_$*.log

picture: $(BUILD)/place.png $(if $(wildcard $(BUILD)/final.def),$(BUILD)/final.png)

# Shrink the final picture for the documents
doc-picture: $(BUILD)/final.png
	python3 scripts/shrink_png.py $< doc/images/$(DESIGN_NAME)_final.png 900

# Check the configuration and run the testbench under sign-off
ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN_NAME).ci_bench

# The ECO parts' configurations, bench, coverage and mutants on their patched copies, both parts side by side
ECO_PARTS := ruff_btb_eco1 ruff_btb_1g_eco1
ci-eco:
	@mkdir -p $(BUILD)/logs
	$(MAKE) --no-print-directory ECO=1 eco-sources
	$(MAKE) --no-print-directory ECO=1 GRADE=1g eco-sources
	@failed=0; \
	for part in $(ECO_PARTS); do \
	    signoff run signoff/$$part.toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$$part.ci_bench \
	        > $(BUILD)/logs/ci_eco_$$part.log 2>&1 & \
	done; \
	for part in $(ECO_PARTS); do wait -n || failed=1; done; \
	for part in $(ECO_PARTS); do echo "== $$part"; cat $(BUILD)/logs/ci_eco_$$part.log; done; \
	[ $$failed -eq 0 ]

# Run the landing checks in order, stopping at the first that fails
# Scan shift and reset from X on the placed netlist, the last that CI builds
ci-tests: $(BUILD)/place.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/place.v SCAN_DATABASE=$(BUILD)/place.odb
	$(MAKE) --no-print-directory reset-x RESET_NETLIST=$(BUILD)/place.v

# The 1 GHz grade through placement, with its flow and floorplan checks and its early sign-off
ci-grade:
	$(MAKE) --no-print-directory GRADE=1g ci-flow early

# The ECO parts' bench, coverage and mutants run beside the layout steps, which run in order; CI waits for both
CI_BACKGROUND = ci-eco
CI_STEPS = ci-flow equiv early check-floorplan ci-tests ci-grade
ci:
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); background_log=$(BUILD)/logs/ci_eco.log; \
	echo "CI: $(CI_BACKGROUND) in the background, log $$background_log"; \
	$(MAKE) --no-print-directory $(CI_BACKGROUND) > $$background_log 2>&1 & background=$$!; \
	passed=0; failed=0; index=0; total=$$(($(words $(CI_STEPS)) + 1)); left="$(CI_STEPS)"; \
	for step in $(CI_STEPS); do \
	    index=$$((index + 1)); left=$${left#*$$step}; step_start=$$(date +%s); log=$(BUILD)/logs/ci_$${step#ci-}.log; \
	    echo "CI $$index/$$total: $$step, log $$log"; \
	    if $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
	        passed=$$((passed + 1)); \
	        echo "CI $$index/$$total: $$step passed in $$(($$(date +%s) - step_start)) s"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "CI $$index/$$total: $$step failed in $$(($$(date +%s) - step_start)) s, end of its log:"; \
	        tail -n 25 $$log | sed 's/^/    /'; \
	        if [ -n "$$(echo $$left)" ]; then echo "CI: not run:$$left"; fi; \
	        break; \
	    fi; \
	done; \
	echo "CI $$total/$$total: waiting for $(CI_BACKGROUND)"; \
	if wait $$background; then \
	    passed=$$((passed + 1)); \
	    echo "CI $$total/$$total: $(CI_BACKGROUND) passed, $$(($$(date +%s) - start)) s after CI started"; \
	else \
	    failed=$$((failed + 1)); \
	    echo "CI $$total/$$total: $(CI_BACKGROUND) failed, end of its log:"; \
	    tail -n 40 $$background_log | sed 's/^/    /'; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Protocol models and the back end of the layout
include model/model.mk
include tests/tests.mk
ifeq ($(ECO),)
include flow/back_end.mk
else
include eco/eco.mk
endif
include flow/views.mk

# Count the threshold flavours of the final layout against the SLVT limit
check-vt-mix: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs
	DEF=$(BUILD)/final.def $(PNR) scripts/check_vt_mix.tcl 2>&1 | tee $(BUILD)/logs/check_vt_mix.log

# Own checks on the routed design: floorplan and scan targets, threshold mix, lookup slack of each bank,
# the timing models against the flat design, chains and reset
own-checks: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs
	DEF=$(BUILD)/final.def $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan_final.log
	$(MAKE) --no-print-directory check-vt-mix
	$(MAKE) --no-print-directory lookup-slack LOOKUP_DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory scan-shift reset-x

# Whole sign-off: layout to GDS and the hand-off views, the sign-off command, then the own checks
# SIGNOFF_FLAGS can add --record, to renew runs/signoff.csv after the main figures move.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final.gds views
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_NAME)
	$(MAKE) --no-print-directory own-checks
