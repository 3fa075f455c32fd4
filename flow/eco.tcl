# Ruff-BTB routed ECO

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_propagated_clock [all_clocks]
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# Time the routed design on the open extractor's parasitics, which sign-off's timing uses. The
# router's own extraction gave about 12% more capacitance, and hold at FF read up to 7 ps better
# than at sign-off.
set spef $::env(ECO_SPEF)
read_spef -corner ss $spef
read_spef -corner ff $spef
read_sdc $::env(SDC_FILE)

# Repair hold up to 6 ps: the 5 ps that flat timing at the parent takes from a block's hold, and
# 1 ps for the estimated wires of the changed nets
set hold_target 6

# Count what is left to repair, hold below its target
proc violations {} {
    dict create \
        setup [llength [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]] \
        hold [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::hold_target]] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}
report_corners "ECO, before:" $stage_dir/eco_before.rpt
set found [violations]
puts "ECO: found [join [lmap {kind count} $found {string cat "$count $kind"}] {, }]"

if {[tcl::mathop::+ {*}[dict values $found]] == 0} {
    puts "ECO: nothing to repair, the routed database is written through unchanged"
    write_db $stage_dir/eco.odb
    file copy -force $stage_dir/eco_before.rpt $stage_dir/eco_timing.rpt
    exit
}

# Note each cell's master and place, and each signal net's pins, to find what the repair touches
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
foreach inst [$block getInsts] {
    set placed_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        set pins_before([$net getName]) [net_pins $net]
    }
}

# Repair slew, load and fanout to the limits themselves, where any is broken. A margin would also
# resize drivers that meet their limits on extracted wires, and each such change costs a reroute here.
global_route -start_incremental
if {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout]} {
    repair_design
}

# Repair setup 10 ps past zero, because the changed nets are timed on estimates until they are
# routed again
set setup_margin 10
if {[dict get $found setup]} {
    repair_timing -setup -setup_margin $setup_margin
}

# Put a delay cell in front of each end that is still under the hold target. One cell adds more than
# the target at FF, and the repair's own hold margin buffered far more than the ends under it
# (3,911 buffers for 44 ends).
set hold_cell HB1xp67_ASAP7_75t_R
unset_dont_use [get_lib_cells */$hold_cell]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_target]
puts "ECO: [llength $ends] ends under the hold target of $hold_target ps"
set hold_added 0
foreach path $ends {
    set pin [get_property $path endpoint]
    lassign [[$block findInst [get_full_name [get_property $pin instance]]] getLocation] x y
    insert_buffer -buffer_cell $hold_cell -load_pins [list [get_full_name $pin]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_$hold_added -net_name eco_hold_net_$hold_added
    incr hold_added
}
puts "ECO: $hold_added delay cells added for hold"

# Find the new, resized and moved cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![info exists placed_before($name)] || $placed_before($name) ne $now} {
        dict set changed $name 1
    }
}
puts "ECO: [dict size $changed] cells new, resized or moved"

# Legalize the changed cells alone, with every other placed cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of nets whose pins changed, or whose cells were resized or moved. The repair
# removes some of them itself.
set touched_nets 0
set removed_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    set touched [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {!$touched} {
        continue
    }
    incr touched_nets
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed_wires
    }
}
puts "ECO: $touched_nets nets to route again, $removed_wires of them with their old wires removed here"

# Route the changes, globally and then in detail
global_route -end_incremental -congestion_report_file $stage_dir/eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $stage_dir/eco_drc.rpt -verbose 1
puts "Antennas after the ECO: [check_antennas -report_file $stage_dir/eco_antenna.rpt]"

write_db $stage_dir/eco.odb

# Time the result on extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/eco.spef
read_spef -corner ss $stage_dir/eco.spef
read_spef -corner ff $stage_dir/eco.spef
read_sdc $::env(SDC_FILE)
report_corners "ECO, after:" $stage_dir/eco_timing.rpt
set left [violations]
puts "ECO: left [join [lmap {kind count} $left {string cat "$count $kind"}] {, }]"
