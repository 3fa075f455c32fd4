# ECO 1: the patched sources, the start database and the ECO stage of an ECO part

include tools/eco.mk

ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
RELEASED_SOURCES := $(RTL_LIST) $(RELEASED_RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.sh tb/cells/*.sv tb/sram/*.sv))

.PHONY: eco-sources start eco final gds

eco-sources: $(ECO_SOURCES)/patched

# Copy the released RTL and testbench, and apply the patches to the copy
$(ECO_SOURCES)/patched.inputs: $(RELEASED_SOURCES) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SOURCES)/patched: $(ECO_SOURCES)/patched.inputs
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	    echo "Applying $$patch"; \
	    patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	touch $@

$(RTL_FILES): $(ECO_SOURCES)/patched ;

# Synthesis of the patched copy takes the ECO's own settings too
$(BUILD)/synth.inputs: tools/eco.mk tools/eco_synth.tcl

# Rebuild the grade's released layout at the 8 threads that it repeats at, whatever the caller gives, and
# hold its final DEF and netlist to the checksums of the release 1.2 record
START_NAME := $(GRADE_NAME)
START_BUILD := build/$(START_NAME)
START_RECORD := runs/release_1_2.rst

$(BUILD)/start.inputs: FORCE
	@mkdir -p $(BUILD)/logs
	$(MAKE) --no-print-directory ECO= NUM_THREADS=8 $(START_BUILD)/final.odb 2>&1 | tee $(BUILD)/logs/start_build.log
	eco/check_start.sh $(START_NAME) $(START_BUILD) $(START_RECORD) 2>&1 | tee $(BUILD)/logs/start_check.log
	@cat $(START_BUILD)/final.def $(START_BUILD)/final.v $(START_BUILD)/synth/ruff_btb.v | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Start database of $(DESIGN_NAME) changed"; fi

$(BUILD)/start.odb: $(BUILD)/start.inputs
	cp $(START_BUILD)/final.odb $@
	cp $(START_BUILD)/final.def $(BUILD)/start.def
	cp $(START_BUILD)/final.v $(BUILD)/start.v
	cp $(START_BUILD)/final.spef $(BUILD)/start.spef
	cp $(START_BUILD)/synth/ruff_btb.v $(BUILD)/start_synth.v

start: $(BUILD)/start.odb
$(BUILD)/start.def $(BUILD)/start.v $(BUILD)/start.spef $(BUILD)/start_synth.v: $(BUILD)/start.odb ;

# The ECO stages run at 8 threads whatever the caller gives, as the start does, since the layout tools
# repeat a result exactly only at a fixed count
ECO_STAGES := $(BUILD)/eco1.odb $(BUILD)/eco1_repair.odb $(BUILD)/eco1_repair2.odb $(BUILD)/eco.odb $(BUILD)/final.odb
$(ECO_STAGES): override NUM_THREADS := 8

# The changed points between the released and the patched synthesis, and the cones that the ECO copies
ECO_PATCH := $(BUILD)/eco1_patch.tcl

$(BUILD)/eco1_patch.inputs: $(BUILD)/start.odb $(BUILD)/synth/ruff_btb.v eco/changed_points.py FORCE
	@mkdir -p $(@D)
	@cat $(BUILD)/start_synth.v $(BUILD)/synth/ruff_btb.v eco/changed_points.py | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of eco1_patch changed"; fi

$(ECO_PATCH): $(BUILD)/eco1_patch.inputs
	@mkdir -p $(BUILD)/logs
	python3 eco/changed_points.py --released $(BUILD)/start_synth.v --patched $(BUILD)/synth/ruff_btb.v \
	    --liberty $(EQUIV_LIBERTY) --points $(BUILD)/eco1_points.txt --patch $@ 2>&1 | tee $(BUILD)/logs/eco1_patch.log

# Copy the cones into the start database, add the spare cells, hang the new clock gates and flops on the
# tree and the chain, and route the changed nets
ECO1_SCRIPTS := flow/setup.tcl flow/report.tcl eco/eco1.tcl flow/scan_chains.txt tools/eco.mk

$(BUILD)/eco1.inputs: $(BUILD)/start.odb $(ECO_PATCH) $(SDC_FILES) $(ECO1_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/eco1.odb: $(BUILD)/eco1.inputs
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(BUILD)/start.odb START_SPEF=$(BUILD)/start.spef ECO_PATCH=$(ECO_PATCH) FLOW_DIR=flow \
	    SCAN_TABLE=flow/scan_chains.txt STAGE_DIR=$(BUILD) $(PNR) eco/eco1.tcl 2>&1 | tee $(BUILD)/logs/eco1.log

$(BUILD)/eco1.def: $(BUILD)/eco1.odb ;

# Repair the new paths on extracted wires, with every start cell kept, and route what that changed. A
# second round starts from the first one's extracted wires, since the routed paths came out about 10 ps
# under the first round's estimate.
ECO1_REPAIR_SCRIPTS := flow/setup.tcl flow/report.tcl eco/eco1_repair.tcl tools/eco.mk

$(BUILD)/eco1_repair.inputs: $(BUILD)/eco1.odb $(BUILD)/eco1_open.spef $(SDC_FILES) $(ECO1_REPAIR_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/eco1_repair.odb: $(BUILD)/eco1_repair.inputs
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(BUILD)/eco1.odb ECO_SPEF=$(BUILD)/eco1_open.spef ECO_ADDED="$(BUILD)/eco1_added.txt" \
	    REPAIR_NAME=eco1_repair FLOW_DIR=flow STAGE_DIR=$(BUILD) $(PNR) eco/eco1_repair.tcl 2>&1 | tee $(BUILD)/logs/eco1_repair.log

$(BUILD)/eco1_repair2.inputs: $(BUILD)/eco1_repair.odb $(BUILD)/eco1_repair_open.spef $(SDC_FILES) $(ECO1_REPAIR_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/eco1_repair2.odb: $(BUILD)/eco1_repair2.inputs
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(BUILD)/eco1_repair.odb ECO_SPEF=$(BUILD)/eco1_repair_open.spef \
	    ECO_ADDED="$(BUILD)/eco1_added.txt $(BUILD)/eco1_repair_added.txt" \
	    REPAIR_NAME=eco1_repair2 FLOW_DIR=flow STAGE_DIR=$(BUILD) $(PNR) eco/eco1_repair.tcl 2>&1 | tee $(BUILD)/logs/eco1_repair2.log

$(BUILD)/eco1_repair.def: $(BUILD)/eco1_repair.odb ;
$(BUILD)/eco1_repair2.def: $(BUILD)/eco1_repair2.odb ;

# Extract each changed layout with the open extractor that sign-off uses
.PRECIOUS: $(BUILD)/%_open.inputs $(BUILD)/%_open.spef
$(BUILD)/%_open.inputs: $(BUILD)/%.def scripts/extract_rc.tcl tools/tools.mk FORCE
	$(stamp)

$(BUILD)/%_open.spef: $(BUILD)/%_open.inputs
	@mkdir -p $(BUILD)/logs
	DEF=$(BUILD)/$*.def SPEF=$@ $(RCX) scripts/extract_rc.tcl 2>&1 | tee $(BUILD)/logs/$*_open.log

# Check the whole block with the released ECO script, which repairs whatever is left under its hold target
# and setup margin, then fill and write the views
ECO_SCRIPTS := flow/setup.tcl flow/report.tcl flow/eco.tcl
FINAL_SCRIPTS := flow/setup.tcl flow/report.tcl flow/final.tcl
GDS_SCRIPT := scripts/gds_merge.py

$(BUILD)/eco.inputs: $(BUILD)/eco1_repair2.odb $(BUILD)/eco1_repair2_open.spef $(SDC_FILES) $(ECO_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(BUILD)/eco1_repair2.odb ECO_SPEF=$(BUILD)/eco1_repair2_open.spef STAGE_DIR=$(BUILD) \
	    $(PNR) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log

$(BUILD)/final.inputs: $(BUILD)/eco.odb $(SDC_FILES) $(FINAL_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/final.odb: $(BUILD)/final.inputs
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(BUILD)/eco.odb STAGE_DIR=$(BUILD) $(PNR) flow/final.tcl 2>&1 | tee $(BUILD)/logs/final.log

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

$(BUILD)/gds.inputs: $(BUILD)/final.def $(GDS_SCRIPT) FORCE
	$(stamp)

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	@mkdir -p $(BUILD)/logs
	klayout -zz -r $(GDS_SCRIPT) -rd design_def=$(BUILD)/final.def -rd output_gds=$@ -rd platform_dir=$(PLATFORM_DIR) \
	    2>&1 | tee $(BUILD)/logs/gds.log

eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# The ECO part's own chain table: the released chains, one of them longer by the new flops
SCAN_TABLE := eco/$(DESIGN_NAME)_chains.txt

.PHONY: scan-table eco-pictures

scan-table: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/tests/scan $(BUILD)/logs
	DESIGN_INPUT=$(BUILD)/final.odb SCAN_DIR=$(BUILD)/tests/scan SCAN_TABLE_OUT=$(SCAN_TABLE) $(PNR) scripts/scan_chains.tcl \
	    2>&1 | tee $(BUILD)/logs/scan_table.log

# Draw the spare clusters over the block, and the change in the register block beside them
eco-pictures: $(BUILD)/final.def $(BUILD)/eco1_repair2.odb eco/picture.tcl
	@mkdir -p $(BUILD)/logs
	cat $(BUILD)/eco1_added.txt $(BUILD)/eco1_repair_added.txt $(BUILD)/eco1_repair2_added.txt > $(BUILD)/eco1_all_added.txt
	DEF=$(BUILD)/final.def ADDED=$(BUILD)/eco1_all_added.txt SPARE_IMAGE=$(BUILD)/eco1_spares.png ZOOM_IMAGE=$(BUILD)/eco1_zoom.png \
	    QT_QPA_PLATFORM=offscreen $(VIEW) eco/picture.tcl 2>&1 | tee $(BUILD)/logs/eco_pictures.log
	python3 scripts/shrink_png.py $(BUILD)/eco1_spares.png doc/images/$(DESIGN_NAME)_spares.png 900
	python3 scripts/shrink_png.py $(BUILD)/eco1_zoom.png doc/images/$(DESIGN_NAME)_change.png 900

# Write the [frozen] table of the ECO part's configuration from the stage's list of removed cells
.PHONY: frozen-table
frozen-table: $(BUILD)/eco1.odb
	python3 eco/frozen_except.py --config $(SIGNOFF_CONFIG) --removed $(BUILD)/eco1_removed.txt --start $(BUILD)/start.def

# Prove the final netlist of the ECO part, scan chains included, equal to the patched RTL with scan held off
EQUIV_NETLIST = $(BUILD)/final.v

.PHONY: eco-equiv
eco-equiv: $(BUILD)/final.odb
	$(run_equiv)
