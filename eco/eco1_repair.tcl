# Ruff-BTB ECO 1 repair of the new paths

set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) setup.tcl]
source [file join $::env(FLOW_DIR) report.tcl]
set_propagated_clock [all_clocks]
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set stage_name $::env(REPAIR_NAME)

# Time the changed layout on its extracted wires
read_spef -corner ss $::env(ECO_SPEF)
read_spef -corner ff $::env(ECO_SPEF)
read_sdc $::env(SDC_FILE)
report_corners "ECO 1 $stage_name, before:" $stage_dir/${stage_name}_before.rpt

# Aim setup 10 ps past the start's worst slack, so that no new path becomes the block's worst
set start_worst ""
foreach line [split [read [open $stage_dir/eco1_start.rpt]] \n] {
    regexp {SS setup worst +(-?[0-9.]+) ps} $line -> start_worst
}
if {$start_worst eq ""} {
    error "ECO 1 $stage_name: no SS setup figure in $stage_dir/eco1_start.rpt"
}
set setup_margin [expr {max($start_worst, 0) + 10}]
puts [format "ECO 1 $stage_name: start's worst setup slack %.1f ps, new paths repaired to %.1f ps, hold to 6 ps" $start_worst $setup_margin]

# Keep every start cell and every spare as it is, so that the repair works on the new cells and nets alone
set changed_cells {}
foreach list $::env(ECO_ADDED) {
    set file [open $list]
    foreach line [split [read $file] \n] {
        lassign [split $line \t] name master kind
        if {$kind in {function tree repair}} {
            dict set changed_cells $name 1
        }
    }
    close $file
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set kept {}
foreach inst [$block getInsts] {
    set placed_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $changed_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        set pins_before([$net getName]) [net_pins $net]
    }
}

# Repair load and slew, then setup and hold of the new paths
global_route -start_incremental
set_opt_config {*}$::env(REPAIR_PRICE)
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $setup_margin {*}$::env(REPAIR_OPTIONS)

# Put delay cells in front of each end still under 6 ps of hold at FF, sized by what it lacks. The
# repair's own hold pass added hundreds of buffers for four ends, and moved start cells to fit them.
set hold_target 6
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
set hold_added 0
for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_target]
    if {![llength $ends]} {
        break
    }
    foreach path $ends {
        set lack [expr {$hold_target - [get_property $path slack]}]
        set cell [expr {$lack > 30 ? "HB4xp67_ASAP7_75t_R" : ($lack > 15 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R")}]
        set pin [get_property $path endpoint]
        lassign [[$block findInst [get_full_name [get_property $pin instance]]] getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $pin]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${stage_name}_hold_$hold_added -net_name ${stage_name}_hold_net_$hold_added
        incr hold_added
    }
    puts "ECO 1 $stage_name: round $round, [llength $ends] ends under the hold target"
}
puts "ECO 1 $stage_name: $hold_added delay cells added for hold"
foreach inst $kept {
    $inst setDoNotTouch 0
}
report_corners "ECO 1 $stage_name, estimated:" $stage_dir/${stage_name}_estimated.rpt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} >> $stage_dir/${stage_name}_estimated.rpt

# Put back any start cell that the repair shifted to make room for a buffer, then legalize the cells that
# the repair added, with every other cell locked where it stands
set put_back 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placed_before($name)] || [dict exists $changed_cells $name]} {
        continue
    }
    lassign $placed_before($name) master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$x != $now_x || $y != $now_y} {
        $inst setLocation $x $y
        $inst setOrient $orient
        incr put_back
    }
}
puts "ECO 1 $stage_name: $put_back start cells put back where they were released"

set locked {}
set added {}
foreach inst [$block getInsts] {
    if {![info exists placed_before([$inst getName])]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# List the added and the resized cells, and stop if any other cell moved
set channel [open $stage_dir/${stage_name}_added.txt w]
puts $channel "# Cells that the repair of ECO 1 added: name, master and kind"
foreach inst $added {
    puts $channel "[$inst getName]\t[[$inst getMaster] getName]\trepair"
}
close $channel
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placed_before($name)]} {
        continue
    }
    lassign $placed_before($name) master x y orient
    lassign [$inst getLocation] now_x now_y
    if {($x != $now_x || $y != $now_y || $orient ne [$inst getOrient]) && ![dict exists $changed_cells $name]} {
        puts "ECO 1 $stage_name: $name moved from $x $y to $now_x $now_y"
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "ECO 1 $stage_name: [llength $added] cells added, $resized new cells resized, $moved start cells moved"
if {$moved} {
    error "ECO 1 $stage_name: $moved start cells moved"
}

# Remove the wires of nets whose pins changed, or whose cells were resized
set touched_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    set touched [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {[info exists placed_before($cell)] && [lindex $placed_before($cell) 0] ne [[[$iterm getInst] getMaster] getName]} {
            set touched 1
        }
    }
    if {!$touched} {
        continue
    }
    incr touched_nets
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO 1 $stage_name: $touched_nets nets to route again"

# Route the changes, globally and then in detail
global_route -end_incremental -congestion_report_file $stage_dir/${stage_name}_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $stage_dir/${stage_name}_drc.rpt -verbose 1
puts "Antennas after ECO 1 $stage_name: [check_antennas -report_file $stage_dir/${stage_name}_antenna.rpt]"

write_db $stage_dir/$stage_name.odb
write_def $stage_dir/$stage_name.def
