# Ruff-BTB scan shift mode

# Clocks
# core_period is the functional core_clk period (in ps), which bounds the crossings and the resets here too.
# A speed grade sets it before it sources this file; the 900 MHz grade takes 1111.
if {![info exists core_period]} {
    set core_period 1111
}
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk cfg_clk}]

# Neighbour drivers and loads
set port_driver BUFx4_ASAP7_75t_R
set neighbour_input_ff 0.51
set neighbour_wire_um 20
set wire_ff_per_um 0.173
set port_load [expr {$neighbour_input_ff + $neighbour_wire_um * $wire_ff_per_um}]
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Scan enable
# Hold scan_en high, so that every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAMs twice as much, because their views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Scan chain ports, 40% of the shift period outside
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set scan_budget [expr {0.4 * $shift_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[8]}]

# Functional ports, at their functional times after the edge
set_input_delay {*}$core_outside -max 400 [get_ports fetch_*]
set_input_delay {*}$core_outside -min 0 [get_ports fetch_*]
set_output_delay {*}$core_outside -max 450 [get_ports pred_*]
set_output_delay {*}$core_outside -min 0 [get_ports pred_*]
set_input_delay {*}$core_outside -max 450 [get_ports {evict_valid* evict_entry*}]
set_input_delay {*}$core_outside -min 0 [get_ports {evict_valid* evict_entry*}]
set_output_delay {*}$core_outside -max 450 [get_ports evict_ready]
set_output_delay {*}$core_outside -min 0 [get_ports evict_ready]
set_input_delay {*}$core_outside -max 500 [get_ports icm_*]
set_input_delay {*}$core_outside -min 0 [get_ports icm_*]
set llc_inputs [get_ports {llc_req_credit llc_rsp_valid llc_rsp_data*}]
set llc_outputs [get_ports {llc_req_valid llc_req_write llc_req_addr* llc_req_data* llc_rsp_credit}]
set_input_delay {*}$core_outside -max 600 $llc_inputs
set_input_delay {*}$core_outside -min 0 $llc_inputs
set_output_delay {*}$core_outside -max 600 $llc_outputs
set_output_delay {*}$core_outside -min 0 $llc_outputs
set_input_delay {*}$cfg_outside -max 4000 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Clock crossing
# Bound paths from cfg_clk to core_clk to one functional core_clk period, as in functional mode, since the clocks stay unrelated in shift.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Drop hold from cfg_clk to core_clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Bound paths from core_clk to cfg_clk to one functional core_clk period, as in functional mode.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Drop hold from core_clk to cfg_clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Asynchronous resets, given an arrival so that their bounds are timed
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
# Bound the core reset pin to its synchronizer to one functional core_clk period, since it changes at any time.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# Drop hold on the core reset pin, since its synchronizer absorbs any arrival time.
set_false_path -hold -from [get_ports core_rst_n]
# Bound the register-port reset pin to its synchronizer to one functional core_clk period, since it changes at any time.
set_max_delay -ignore_clock_latency $core_period -from [get_ports cfg_rst_n]
# Drop hold on the register-port reset pin, since its synchronizer absorbs any arrival time.
set_false_path -hold -from [get_ports cfg_rst_n]
