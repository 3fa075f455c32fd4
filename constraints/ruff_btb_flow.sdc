# Ruff-BTB layout constraints

set scan_enable_free 1
source [file join [file dirname [info script]] ruff_btb_func.sdc]

# Scan enable at the shift rate, 40% of the shift period outside as for the shift mode's scan ports.
# It switches only between shift and capture, with the clocks at that rate, and both sign-off modes hold
# it constant. It stays free here so that the scan inputs of the flops are timed and repaired for hold.
set shift_period 10000
set_input_delay {*}$core_outside -max [expr {0.4 * $shift_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# Bound scan_en to its loads by one shift period, in place of the core_clk cycle and the one-cycle bound into cfg_clk, since it never switches with the clocks at speed.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports scan_en]
