# Tool commands of the build

# Synthesis: a script, with settings from the environment
SYNTH = gatesyn tools/synth.tcl

# Layout and the checks on its databases: Tcl scripts in OpenROAD's commands
PNR = laypnr -threads $(NUM_THREADS) -exit

# Layout pictures, from a DEF
VIEW = openroad -exit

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
