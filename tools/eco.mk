# Tool settings of the ECO stage

# The price of speed in the ECO's repair of its new paths, which hold a few hundred cells, so that area
# counts for little there. At the default price the repair stopped 40 ps short.
export REPAIR_PRICE = -area_per_period 20

# Setup repair of the new paths: rebuild their cones where that pays, and move no cell, since every start
# cell stays where it was released
export REPAIR_OPTIONS = -remap -skip_cell_moves -skip_placing_again

# Synthesis of the patched RTL, with the aim of tools/eco_synth.tcl
SYNTH = gatesyn tools/eco_synth.tcl
