# Ruff-BTB final views

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_propagated_clock [all_clocks]
set stage_dir $::env(STAGE_DIR)

# Fill every gap in the rows, taps kept. Plain fillers only: decaps added after routing can come too
# close to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Check the routed design: rule violations, opens and antennas
drt::check_drc -output_file $stage_dir/final_drc.rpt
puts "Antennas: [check_antennas -report_file $stage_dir/final_antenna.rpt]"

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

# Time the final design on extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef -corner ss $stage_dir/final.spef
read_spef -corner ff $stage_dir/final.spef
read_sdc $::env(SDC_FILE)
report_corners "Final:" $stage_dir/final_timing.rpt
report_clock_skew -setup >> $stage_dir/final_timing.rpt
report_clock_skew -hold >> $stage_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/final_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} >> $stage_dir/final_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 >> $stage_dir/final_timing.rpt
report_design_area

# Report hold at the scan inputs, the shift paths that hold repair covers while scan_en is free
report_checks -path_delay min -scenes ff -to [get_pins */SI] -format end -group_path_count 3 >> $stage_dir/final_timing.rpt
