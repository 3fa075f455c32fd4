# Ruff-BTB layout constraints

set scan_enable_free 1
source [file join [file dirname [info script]] ruff_btb_func.sdc]

# Scan enable on core_clk, leaving its buffer tree the rest of the cycle
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
