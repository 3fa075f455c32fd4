# Ruff-BTB ECO synthesis

# Aim the patched synthesis at 85% of the period. Its cones are copied into the free sites of a routed
# block, where they sit further apart than synthesis assumes, and a new path must keep the block's worst
# slack, which is 10% of the period at 900 MHz.
set_layout_estimate -figures {aim 0.85}
source [file join [file dirname [info script]] synth.tcl]
