# Ruff-BTB 1 GHz grade, scan shift mode
# The 900 MHz grade's file with core_clk at 1.000 ns; port budgets stay in absolute time.

set core_period 1000
source [file join [file dirname [info script]] ruff_btb_shift.sdc]
