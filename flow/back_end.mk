# Clock tree, routing, ECO and final views

CTS_SCRIPTS := flow/setup.tcl flow/report.tcl flow/cts.tcl flow/scan_order.tcl flow/scan_procs.tcl flow/scan_chains.txt
ROUTE_SCRIPTS := flow/setup.tcl flow/report.tcl flow/route.tcl
ECO_SCRIPTS := flow/setup.tcl flow/report.tcl flow/eco.tcl
FINAL_SCRIPTS := flow/setup.tcl flow/report.tcl flow/final.tcl
GDS_SCRIPT := scripts/gds_merge.py

.PHONY: cts route eco final gds congestion-picture

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# The tool settings carry the router's own options, so they count among each stage's inputs
$(BUILD)/cts.inputs: $(BUILD)/place.odb $(SDC_FILES) $(CTS_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(BUILD)/place.odb STAGE_DIR=$(BUILD) $(PNR) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log

$(BUILD)/route.inputs: $(BUILD)/cts.odb $(SDC_FILES) $(ROUTE_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/route.odb: $(BUILD)/route.inputs
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(BUILD)/cts.odb STAGE_DIR=$(BUILD) $(PNR) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log

# Extract the routed design with the open extractor that sign-off uses, for the ECO's timing
$(BUILD)/route_open.inputs: $(BUILD)/route.def scripts/extract_rc.tcl tools/tools.mk FORCE
	$(stamp)

$(BUILD)/route_open.spef: $(BUILD)/route_open.inputs
	@mkdir -p $(BUILD)/logs
	DEF=$(BUILD)/route.def SPEF=$@ $(RCX) scripts/extract_rc.tcl 2>&1 | tee $(BUILD)/logs/route_open.log

# Repair what routing left on the routed database, or write it through unchanged
$(BUILD)/eco.inputs: $(BUILD)/route.odb $(BUILD)/route_open.spef $(SDC_FILES) $(ECO_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(BUILD)/route.odb ECO_SPEF=$(BUILD)/route_open.spef STAGE_DIR=$(BUILD) \
	    $(PNR) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log

$(BUILD)/final.inputs: $(BUILD)/eco.odb $(SDC_FILES) $(FINAL_SCRIPTS) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/final.odb: $(BUILD)/final.inputs
	@mkdir -p $(BUILD)/logs
	DESIGN_INPUT=$(BUILD)/eco.odb STAGE_DIR=$(BUILD) $(PNR) flow/final.tcl 2>&1 | tee $(BUILD)/logs/final.log

$(BUILD)/cts.def: $(BUILD)/cts.odb ;
$(BUILD)/groute.def $(BUILD)/route.segments $(BUILD)/route.def $(BUILD)/route.spef: $(BUILD)/route.odb ;
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# Stream the final DEF with the kit's cell layouts; the SRAMs have none and stay empty cells
$(BUILD)/gds.inputs: $(BUILD)/final.def $(GDS_SCRIPT) FORCE
	$(stamp)

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	@mkdir -p $(BUILD)/logs
	klayout -zz -r $(GDS_SCRIPT) -rd design_def=$(BUILD)/final.def -rd output_gds=$@ -rd platform_dir=$(PLATFORM_DIR) \
	    2>&1 | tee $(BUILD)/logs/gds.log

# Draw the global route's use of the tracks over the placed design
congestion-picture: $(BUILD)/congestion.png

$(BUILD)/congestion.inputs: $(BUILD)/groute.def $(BUILD)/route.segments scripts/congestion_map.py FORCE
	$(stamp)

$(BUILD)/congestion.png: $(BUILD)/congestion.inputs
	@mkdir -p $(BUILD)/logs
	python3 scripts/congestion_map.py $(PLATFORM_DIR) $(BUILD)/groute.def $(BUILD)/route.segments $@ 2>&1 | tee $(BUILD)/logs/congestion.log
