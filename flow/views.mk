# Hand-off views

VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
# The abstract, pin order, netlist and layout keep the block's name in both grades; the timing models carry the grade's.
VIEW_FILES := $(VIEWS)/ruff_btb.lef $(VIEWS)/ruff_btb.sdc $(VIEWS)/ruff_btb_model.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib) \
    $(VIEWS)/ruff_btb.v $(VIEWS)/ruff_btb.spef $(VIEWS)/ruff_btb.gds $(VIEWS)/ruff_btb.pins

.PHONY: views

views: $(VIEW_FILES)
	@echo "Views in $(VIEWS):"
	@cd $(VIEWS) && ls -l $(notdir $(VIEW_FILES)) | awk '{printf "  %12d  %s\n", $$5, $$NF}'

$(VIEWS)/views.inputs: $(BUILD)/final.odb $(BUILD)/final.spef $(SDC_FILES) flow/views.tcl FORCE
	$(stamp)

# Abstract and the constraints as signed off, from one session
$(VIEWS)/ruff_btb.lef: $(VIEWS)/views.inputs
	@mkdir -p $(VIEWS)/logs
	VIEW=abstract VIEWS_DIR=$(VIEWS) DESIGN_INPUT=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef SDC_FILE=$(FUNC_SDC) \
	    $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/abstract.log

$(VIEWS)/ruff_btb.sdc: $(VIEWS)/ruff_btb.lef ;

# Drop the driving cells for the timing models, since write_timing_model would count the clock port's
# driving cell into every arc and the parent gives the clock its own driver.
$(VIEWS)/ruff_btb_model.sdc: $(VIEWS)/views.inputs
	$(if $(GRADE),grep -v '^source' $(FUNC_SDC) > $@,true > $@)
	grep -v 'set_driving_cell' constraints/ruff_btb_func.sdc >> $@

# One session a corner
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEWS)/ruff_btb_model.sdc
	@mkdir -p $(VIEWS)/logs
	VIEW=$* VIEW_NAME=$(DESIGN_NAME) VIEWS_DIR=$(VIEWS) DESIGN_INPUT=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef SDC_FILE=$< \
	    $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/model_$*.log

# Netlist, parasitics and layout as routed
$(addprefix $(VIEWS)/ruff_btb.,v spef gds): $(VIEWS)/ruff_btb.%: $(BUILD)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pins.inputs: $(BUILD)/final.def scripts/pin_order.tcl FORCE
	$(stamp)

$(VIEWS)/ruff_btb.pins: $(VIEWS)/pins.inputs
	@mkdir -p $(VIEWS)/logs
	DEF=$(BUILD)/final.def PIN_ORDER=$@ $(PNR) scripts/pin_order.tcl 2>&1 | tee $(VIEWS)/logs/pin_order.log

# Contract views kept in the repository, which sign-off holds the rebuilt ones to
# A faster grade and an ECO part share the 900 MHz grade's abstract and pin order, which they may only match
SHARED_VIEWS := ruff_btb.pins ruff_btb.lef
GRADE_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).lib)
CONTRACT_VIEWS := $(SHARED_VIEWS) $(GRADE_VIEWS)

.PHONY: contract-views

contract-views: $(addprefix $(VIEWS)/,$(CONTRACT_VIEWS))
	@mkdir -p views
	@for file in $(CONTRACT_VIEWS); do \
	    if cmp -s $(VIEWS)/$$file views/$$file; then \
	        echo "Contract views: views/$$file unchanged"; \
	    elif [ -n "$(GRADE)$(ECO)" ] && echo " $(SHARED_VIEWS) " | grep -q " $$file "; then \
	        echo "Contract views: $(VIEWS)/$$file differs from views/$$file, which $(DESIGN_NAME) must match"; exit 1; \
	    else \
	        cp $(VIEWS)/$$file views/$$file; \
	        echo "Contract views: views/$$file refreshed from $(VIEWS)"; \
	    fi; \
	done

# Hold the timing models to the flat routed design at SS and FF, one corner a session on each side
MODEL_CHECK := $(BUILD)/model_check
MODEL_CHECK_CORNERS := ss ff
NOTES := $(BUILD)/notes
NOTES_RUN ?= merge_signoff
# The 900 MHz grade's tables keep their names; a faster grade's carry its suffix, and the footprint's tables
# (outline, pins, supply, macros, channels), which the grades share, come from ruff_btb alone
NOTES_SUFFIX := $(if $(GRADE),_$(GRADE))

.PHONY: model-check notes

model-check: $(BUILD)/final.odb $(BUILD)/final.spef $(VIEWS)/ruff_btb.lef $(foreach corner,$(MODEL_CHECK_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)
	@mkdir -p $(MODEL_CHECK)/logs $(NOTES)
	@failed=0; \
	for corner in $(MODEL_CHECK_CORNERS); do \
	    rm -f $(MODEL_CHECK)/flat_$$corner.tcl; \
	    SIDE=flat CORNER=$$corner CHECK_DIR=$(MODEL_CHECK) DESIGN_INPUT=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef \
	        $(PNR) scripts/model_check.tcl > $(MODEL_CHECK)/logs/flat_$$corner.log 2>&1 || failed=1; \
	    grep '^Model check' $(MODEL_CHECK)/logs/flat_$$corner.log; \
	    SIDE=model CORNER=$$corner CHECK_DIR=$(MODEL_CHECK) NOTES_DIR=$(NOTES) RUN_NAME=$(NOTES_RUN) NOTES_SUFFIX=$(NOTES_SUFFIX) \
	        MODEL=$(VIEWS)/$(DESIGN_NAME)_$$corner.lib ABSTRACT=$(VIEWS)/ruff_btb.lef \
	        $(PNR) scripts/model_check.tcl > $(MODEL_CHECK)/logs/model_$$corner.log 2>&1 || failed=1; \
	    grep '^Model check' $(MODEL_CHECK)/logs/model_$$corner.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "Model check failed, logs in $(MODEL_CHECK)/logs"; exit 1; fi

# Refresh the figures of the integration and macro placement notes from the routed build, naming the run
# as NOTES_RUN
notes: model-check $(BUILD)/final.def $(VIEWS)/ruff_btb.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)
	$(if $(GRADE),,DEF=$(BUILD)/final.def NOTES_DIR=$(NOTES) RUN_NAME=$(NOTES_RUN) $(PNR) scripts/layout_tables.tcl 2>&1 \
	    | tee $(NOTES)/layout_tables.log | grep '^Layout tables')
	$(MAKE) --no-print-directory lookup-slack LOOKUP_DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef \
	    LOOKUP_TABLE=$(NOTES)/lookup$(NOTES_SUFFIX).rst RUN_NAME=$(NOTES_RUN) > $(NOTES)/lookup_slack.log 2>&1
	@grep '^Worst lookup\|^Lookup slack' $(NOTES)/lookup_slack.log
	VIEWS_DIR=$(VIEWS) VIEW_NAME=$(DESIGN_NAME) FIGURES=$(NOTES)/model_figures$(NOTES_SUFFIX).rst RUN_NAME=$(NOTES_RUN) \
	    tclsh scripts/model_figures.tcl
	NOTES_SUFFIX=$(NOTES_SUFFIX) tclsh scripts/splice_notes.tcl $(NOTES) doc/integration.rst doc/macro_placement.rst
