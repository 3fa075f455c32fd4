# Hand-off views

VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_FILES := $(VIEWS)/ruff_btb.lef $(VIEWS)/ruff_btb.sdc $(VIEWS)/ruff_btb_model.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ruff_btb_$(corner).lib) \
    $(VIEWS)/ruff_btb.v $(VIEWS)/ruff_btb.spef $(VIEWS)/ruff_btb.gds $(VIEWS)/ruff_btb.pins

.PHONY: views

views: $(VIEW_FILES)
	@echo "Views in $(VIEWS):"
	@cd $(VIEWS) && ls -l $(notdir $(VIEW_FILES)) | awk '{printf "  %12d  %s\n", $$5, $$NF}'

$(VIEWS)/views.inputs: $(BUILD)/final.odb $(BUILD)/final.spef constraints/ruff_btb_func.sdc flow/views.tcl FORCE
	$(stamp)

# Abstract and the constraints as signed off, from one session
$(VIEWS)/ruff_btb.lef: $(VIEWS)/views.inputs
	@mkdir -p $(VIEWS)/logs
	VIEW=abstract VIEWS_DIR=$(VIEWS) DESIGN_INPUT=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef SDC_FILE=constraints/ruff_btb_func.sdc \
	    $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/abstract.log

$(VIEWS)/ruff_btb.sdc: $(VIEWS)/ruff_btb.lef ;

# Drop the driving cells for the timing models, since write_timing_model would count the clock port's
# driving cell into every arc and the parent gives the clock its own driver.
$(VIEWS)/ruff_btb_model.sdc: $(VIEWS)/views.inputs
	grep -v 'set_driving_cell' constraints/ruff_btb_func.sdc > $@

# One session a corner
$(VIEWS)/ruff_btb_%.lib: $(VIEWS)/ruff_btb_model.sdc
	@mkdir -p $(VIEWS)/logs
	VIEW=$* VIEWS_DIR=$(VIEWS) DESIGN_INPUT=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef SDC_FILE=$< \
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
