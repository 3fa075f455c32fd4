# Ruff-BTB scan chain order after the clock tree

source [file join [file dirname [info script]] scan_procs.tcl]
set scan_report $::env(STAGE_DIR)/cts_scan.rpt
set hold_targets {0 5 10}
set arrival_step 10.0

# Count the scan inputs under each hold target at FF, and their summed shortfall below the last
proc scan_hold {label} {
    global hold_targets scan_report
    set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
    set ends [find_timing_paths -path_delay min -scenes ff -to $scan_inputs -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max [lindex $hold_targets end]]
    set counts [lrepeat [llength $hold_targets] 0]
    set shortfall 0.0
    foreach path $ends {
        set slack [get_property $path slack]
        foreach target $hold_targets index [lsearch -all $hold_targets *] {
            if {$slack < $target} {
                lset counts $index [expr {[lindex $counts $index] + 1}]
            }
        }
        set shortfall [expr {$shortfall + [lindex $hold_targets end] - $slack}]
    }
    set line [format "%s: scan inputs under %s ps of hold at FF: %s; shortfall below %s ps %.0f ps" $label \
        [join $hold_targets /] [join $counts /] [lindex $hold_targets end] $shortfall]
    puts "Scan order: $line"
    set channel [open $scan_report a]
    puts $channel $line
    close $channel
}

# Flop whose QN drives a scan input, through buffers and inverters
proc scan_driver {inst} {
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Total distance between linked flops, in micrometres
proc scan_length {} {
    global block dbu
    set total 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set driver [scan_driver $inst]
        if {$driver ne ""} {
            lassign [$inst getLocation] x0 y0
            lassign [$driver getLocation] x1 y1
            set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    return [expr {double($total) / $dbu}]
}

# Early clock arrival at FF of a flop, the clock pin's earliest arrival over both corners
proc arrival {inst} {
    get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise
}

# Walk the tree below a clock net, and return its groups of flops in chain order, with their summed
# arrival and place. Each group is the flops of one net. Among the branches of one net, the chain goes
# on to the nearest of those that arrive within the arrival step of the latest one left, so that it
# crosses from a later branch to an earlier one where the difference counts for hold.
proc tree_groups {net} {
    global interior_flop arrival_step dbu
    set own {}
    set branches {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[string match SDFH* [$master getName]]} {
            if {[[$load getMTerm] getName] eq "CLK" && [dict exists $interior_flop $inst]} {
                lappend own $inst
            }
            continue
        }
        if {[[$load getMTerm] getName] ni {A CLK}} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set branch [tree_groups [$output getNet]]
                if {[lindex $branch 2]} {
                    lappend branches $branch
                }
            }
        }
    }
    if {[llength $own]} {
        set sums {0.0 0.0 0.0}
        foreach inst $own {
            lassign [$inst getLocation] x y
            lassign $sums total sum_x sum_y
            set sums [list [expr {$total + [arrival $inst]}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        }
        lassign $sums total sum_x sum_y
        lappend branches [list [list $own] $total [llength $own] $sum_x $sum_y]
    }

    # Chain the branches, latest first
    set left [lsort -real -decreasing -index 0 [lmap branch $branches {
        lassign $branch groups total count sum_x sum_y
        list [expr {$total / $count}] [expr {$sum_x / $count}] [expr {$sum_y / $count}] $branch
    }]]
    set groups {}
    set totals {0.0 0 0.0 0.0}
    set x ""
    while {[llength $left]} {
        set latest [lindex $left 0 0]
        set best 0
        if {$x ne ""} {
            set best_distance ""
            set index 0
            foreach entry $left {
                lassign $entry mean entry_x entry_y
                if {$mean < $latest - $arrival_step} {
                    break
                }
                set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
        }
        lassign [lindex $left $best] mean x y branch
        set left [lreplace $left $best $best]
        lassign $branch branch_groups branch_total branch_count sum_x sum_y
        lappend groups {*}$branch_groups
        lassign $totals total count all_x all_y
        set totals [list [expr {$total + $branch_total}] [expr {$count + $branch_count}] \
            [expr {$all_x + $sum_x}] [expr {$all_y + $sum_y}]]
    }
    lassign $totals total count all_x all_y
    return [list $groups $total $count $all_x $all_y]
}

# Order the flops of each group from the one nearest the end of the group before
proc nearest_order {groups} {
    set order {}
    set x ""
    foreach group $groups {
        set left {}
        foreach inst $group {
            lappend left [list {*}[$inst getLocation] $inst]
        }
        if {$x eq ""} {
            lassign [lindex $left 0] x y
        }
        while {[llength $left]} {
            set best 0
            set best_distance ""
            set index 0
            foreach entry $left {
                set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $left $best] x y inst
            lappend order $inst
            set left [lreplace $left $best $best]
        }
    }
    return $order
}

# Chain order along the tree order that puts each piece nearest to its chain's released ends
proc best_assignment {chains order} {
    global table
    set best ""
    foreach permutation [permutations $chains] {
        set start 0
        set cost 0
        foreach chain $permutation {
            lassign [dict get $table $chain] length first last
            set end [expr {$start + $length - 3}]
            set cost [expr {$cost + [link_length [list $first [lindex $order $start]]] \
                + [link_length [list [lindex $order $end] $last]]}]
            set start [expr {$end + 1}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $permutation
            set best_cost $cost
        }
    }
    puts [format "Scan order: chains %s along the tree order, %.0f um to and from their ends" $best $best_cost]
    return $best
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        set index [lsearch -exact $items $item]
        foreach rest [permutations [lreplace $items $index $index]] {
            lappend result [list $item {*}$rest]
        }
    }
    return $result
}

# Count what the location order leaves before hold repair
set channel [open $scan_report w]
puts $channel "Scan chain order after the clock tree"
close $channel
scan_hold "Location order"
set length_before [scan_length]

# Order each clock's interior flops by the tree, keep the released ends, and cut into chains
set pruned 0
collect_flops
set table [read_chain_table [file join [file dirname [info script]] scan_chains.txt]]
foreach {clock chains} [list core_clk [lsort -integer [lrange [dict keys $table] 0 end-1]] cfg_clk [list $core_chains]] {
    set ends {}
    foreach chain $chains {
        lappend ends {*}[lrange [dict get $table $chain] 1 2]
    }
    set interior_flop [dict create]
    foreach inst $flops($clock) {
        if {$inst ni $ends} {
            dict set interior_flop $inst 1
        }
    }
    set groups [lindex [tree_groups [[$block findBTerm $clock] getNet]] 0]
    set order [nearest_order $groups]
    if {[llength $order] != [dict size $interior_flop]} {
        error "the $clock tree reaches [llength $order] of [dict size $interior_flop] interior scan flops"
    }
    puts "Scan order: $clock has [llength $groups] groups of flops on [llength $chains] chains"

    # Give the pieces of the order to the chains whose released ends lie nearest to them
    set chains [best_assignment $chains $order]
    set lengths [lmap chain $chains {expr {[lindex [dict get $table $chain] 0] - 2}}]
    foreach chain $chains piece [cut_pieces $order $lengths] {
        lassign [dict get $table $chain] length first last
        set chain_flops [list $first {*}$piece $last]
        link_flops $chain_flops
        puts [format "Scan order: chain %d, %.0f um to its first interior flop, %.0f um from its last" $chain \
            [link_length [lrange $chain_flops 0 1]] [link_length [lrange $chain_flops end-1 end]]]
    }
}
puts "Scan order: $pruned cells removed that drove nothing"

# Count what the tree order leaves
estimate_parasitics -placement
scan_hold "Tree order"
set channel [open $scan_report a]
puts $channel [format "Distance between linked flops: %.0f um in location order, %.0f um in tree order" \
    $length_before [scan_length]]
close $channel
