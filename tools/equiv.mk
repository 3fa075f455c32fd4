# Equivalence of a layout netlist with the RTL, the placed one unless EQUIV_NETLIST names another
EQUIV_NETLIST ?= $(BUILD)/place.v

EQUIV_DIR = $(BUILD)/equiv
EQUIV_LOG = $(BUILD)/logs/equiv.log
EQUIV_LIBRARY = $(realpath $(PLATFORM_DIR))/lib/NLDM
EQUIV_SRAM_LIBERTY = $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32,$(EQUIV_LIBRARY)/$(sram).lib)
EQUIV_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib,$(EQUIV_LIBRARY)/asap7sc7p5t_$(group))) $(EQUIV_SRAM_LIBERTY)

empty :=
comma := ,
EQUIV_LIBERTY_LIST = $(subst $(empty) $(empty),$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBERTY),'$(lib)')))

# The checker refuses inputs in its working folder and paths through a symbolic link, so it runs
# in the real folder with its inputs one level below. Only exit 0, a proof, passes.
define run_equiv
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/inputs $(BUILD)/logs
	@echo "Equivalence: reference from the RTL, scan outputs removed" | tee $(EQUIV_LOG)
	gatesyn ref --top ruff_btb $(addprefix --lib ,$(EQUIV_LIBRARY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(EQUIV_SRAM_LIBERTY)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/inputs/ref.v --findings $(EQUIV_DIR)/inputs/ref.findings \
	    $(RTL_FILES) 2>&1 | tee -a $(EQUIV_LOG)
	@echo "Equivalence: $(EQUIV_NETLIST) without scan outputs, and the synthesis stages" | tee -a $(EQUIV_LOG)
	perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput(\s+\[[^]]+\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/netlist.v
	@grep -q '^ *wire.* scan_out;' $(EQUIV_DIR)/inputs/netlist.v || { echo "Equivalence: no scan_out port in $(EQUIV_NETLIST)" | tee -a $(EQUIV_LOG); exit 1; }
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/inputs/stages
	@golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/inputs/ref.findings && echo dont_care || echo free); \
	    echo "Equivalence: job with golden_x $$golden_x" | tee -a $(EQUIV_LOG); \
	    sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(NUM_THREADS)|" \
	        tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	@echo "Equivalence: proving" | tee -a $(EQUIV_LOG)
	cd $(realpath $(BUILD))/equiv && eqcheck --config job.yaml 2>&1 | tee -a $(CURDIR)/$(EQUIV_LOG)
endef
