# Ruff-BTB routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_propagated_clock [all_clocks]
set stage_dir $::env(STAGE_DIR)

# Route globally with a quarter of each layer kept back for pin access and vias
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt -verbose

# Repair limits, setup and hold on global-route wires, then route the changes. Read the constraints
# again once the wires have values, so that the port budgets follow the registers' mean clock arrival
# as sign-off finds it. Taken from the tree without wires, the reference register differed from
# sign-off's, and hold from the inputs failed there by up to 11 ps while the flow saw it met.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_corners "Global route:" $stage_dir/groute_before_repair.rpt
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells */HB*xp67*]
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_corners "Global route, repaired:" $stage_dir/groute_timing.rpt
write_global_route_segments $stage_dir/route.segments
write_db $stage_dir/groute.odb
write_def $stage_dir/groute.def

# Count antennas on the global routes; the kit's technology file states no antenna rules
puts "Antennas after global route: [check_antennas -report_file $stage_dir/antenna_groute.rpt]"

# Route in detail on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $stage_dir/route_drc.rpt -verbose 1
puts "Antennas after detailed route: [check_antennas -report_file $stage_dir/antenna.rpt]"

write_db $stage_dir/route.odb
write_def $stage_dir/route.def

# Time the routed design on extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/route.spef
read_spef -corner ss $stage_dir/route.spef
read_spef -corner ff $stage_dir/route.spef
read_sdc $::env(SDC_FILE)
report_corners "Detailed route:" $stage_dir/route_timing.rpt
