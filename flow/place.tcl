# Ruff-BTB placement

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set density 0.5

# Place once to learn where the flops are, then stitch the chains by location
global_placement -density $density
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the ports and place again, now for timing and routes. The placer weights nets by timing but
# changes no cells: its own repairs, made while the cells still overlap, kept about 10,000 buffers and
# inverters, where all repairs after legal placement together need about 5,900 cells.
buffer_ports
global_placement -incremental -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0

# Lift the fences of the floorplan, since repair and clock buffers join no fence and would be kept out
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Repair slew, load and setup at the slow corner, derates and uncertainty included
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
write_verilog $::env(STAGE_DIR)/place.v

# Report slack by kind of path, and the threshold mix
set report $::env(STAGE_DIR)/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
set registers [all_registers -data_pins]
set sram_cells [get_cells -filter "ref_name =~ fakeram*"]
foreach {label from to} [list \
        inputs_to_registers [all_inputs] $registers \
        registers_to_outputs [all_registers -clock_pins] [all_outputs] \
        into_srams [all_registers -clock_pins] [get_pins -of_objects $sram_cells -filter "direction == input"] \
        out_of_srams [get_pins -of_objects $sram_cells -filter "direction == output"] $registers \
        registers_to_registers [all_registers -clock_pins] $registers] {
    set channel [open $report a]
    puts $channel "\nWorst paths: [string map {_ { }} $label]"
    close $channel
    report_checks -from $from -to $to -path_delay max -format end -group_path_count 5 >> $report
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report

set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "Threshold mix: RVT %d, LVT %d, SLVT %d (%.1f%% of %d logic cells)" [dict get $counts R] [dict get $counts L] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] $total]
