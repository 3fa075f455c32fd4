# Tool commands of the build

# Synthesis: a script, with settings from the environment
SYNTH = gatesyn tools/synth.tcl

# Layout and the checks on its databases: Tcl scripts in OpenROAD's commands
PNR = laypnr -threads $(NUM_THREADS) -exit

# The router's own option that bounds clock skew, which the clock tree script gives a value
export CTS_SKEW_OPTION = -max_skew

# Layout pictures, from a DEF
VIEW = openroad -exit

# Extraction of a routed DEF for the ECO's timing, with the open extractor that sign-off uses, since
# the router's own extraction read hold at FF up to 7 ps better than sign-off
RCX = openroad -exit

# Equivalence check
include tools/equiv.mk

# Four-state simulation of the testbench
SIM = poppy sim --threads 4

# Check that every tool of the build is installed
.PHONY: check-tools
check-tools:
	@for tool in signoff verilator openroad gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	    echo "found $$tool"; \
	done

# Four-state run of a file list with a named top: $(call sim_run,LIST,TOP)
sim_run = $(SIM) --build-threads 4 -f $(1) --top $(2)

# The same on a netlist with the kit's cell models, whose timing checks and paths stay off
sim_netlist_run = $(SIM) --build-threads 4 -nospecify -f $(1) --top $(2)
