# Ruff-BTB clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set block [ord::get_db_block]

# Price clock wires as M5, where the tree's trunks will run
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net while the tree is built. Left on it, the macros get a branch
# of their own, balanced loosely against the registers (10 to 30 ps after their mean in a trial), and
# hold repair at the 2,800 macro inputs pays for the difference.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}
puts "Clock tree: [llength $sram_clock_pins] SRAM clock pins held apart"

# Build both trees from large buffers. Where the router can bound skew, hold it to 30 ps, since sign-off
# wants the port registers within 30 ps of their mean arrival and the builder otherwise spends skew.
set tree_buffer BUFx12_ASAP7_75t_L
set skew_limit 30
set tree_options [expr {[info exists ::env(CTS_SKEW_OPTION)] ? [list $::env(CTS_SKEW_OPTION) $skew_limit] : {}}]
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -apply_ndr root_only {*}$tree_options

# Leaf buffers of the core_clk tree that no clock gate stands ahead of
proc ungated_leaves {} {
    global block tree_buffer
    set leaves {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tree_buffer} {
            continue
        }
        set drives_registers 0
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                set drives_registers 1
                break
            }
        }
        set net [[$inst findITerm A] getNet]
        while {$drives_registers} {
            if {"core_clk" in [lmap port [$net getBTerms] {$port getName}]} {
                lappend leaves $inst
                break
            }
            set upstream ""
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $tree_buffer} {
                    set upstream [[[$driver getInst] findITerm A] getNet]
                }
            }
            if {$upstream eq ""} {
                break
            }
            set net $upstream
        }
    }
    return $leaves
}

# Hang each SRAM clock pin on a buffer of its own, fed from the net three levels above the nearest leaf.
# The macro's clock then arrives ahead of the registers around it, which eases hold at the macro inputs
# and costs only setup into the macros, which has room. Two levels up left about 700 more hold buffers
# at the macro inputs; four added more hold buffers elsewhere than they saved there.
set sram_feed_levels 3
set leaves [ungated_leaves]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach pin $sram_clock_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set macro [$pin getInst]
    set box [$macro getBBox]
    set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
    set x [expr {($side < 0 ? [$box xMin] : [$box xMax]) / double($dbu) + $side * 1.0}]
    set y [expr {min($pin_y, [[$block getCoreArea] yMax] - 0.5 * $dbu) / double($dbu)}]
    set feed [[$nearest findITerm A] getNet]
    for {set level 1} {$level < $sram_feed_levels} {incr level} {
        foreach driver [$feed getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $tree_buffer} {
                set feed [[[$driver getInst] findITerm A] getNet]
                break
            }
        }
    }
    $pin connect $feed
    set name "clkbuf_sram_[string map {. _} [$macro getName]]"
    insert_buffer -buffer_cell $tree_buffer -load_pins [get_pins [$macro getName]/clk] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_clk
    puts [format "Clock tree: %s clocked beside leaf %s, %.1f um away" [$macro getName] [$nearest getName] \
        [expr {$nearest_distance / double($dbu)}]]
}
detailed_placement

# Time the built trees: from here the port delays follow the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup > $::env(STAGE_DIR)/cts_skew.rpt
report_clock_skew -hold >> $::env(STAGE_DIR)/cts_skew.rpt
report_clock_latency >> $::env(STAGE_DIR)/cts_skew.rpt
report_corners "Before repair:" $::env(STAGE_DIR)/cts_before_repair.rpt

write_db $::env(STAGE_DIR)/cts_tree.odb

# Order the scan chains along the built tree, before hold repair sees their links
source [file join [file dirname [info script]] scan_order.tcl]
report_corners "After the scan order:" $::env(STAGE_DIR)/cts_scan_order.rpt

# Repair limits and setup at SS, then hold at both corners
repair_design
repair_timing -setup
set hold_margin 10
# Free the kit's hold buffers for hold repair alone. Against plain buffers they halved the count that
# the 50 ps hold of the macro inputs takes (about 6,200 against 11,600).
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $hold_margin

# Move each buffer that alone drives a macro pin to the front of that pin. Hold repair leaves them
# beside their drivers, where a bus register then gathers a few hundred of them and their wires in one
# spot; in front of the staging macros that overflowed the global route.
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
        continue
    }
    set loads [[[$inst findITerm Y] getNet] getITerms]
    if {[llength $loads] != 2} {
        continue
    }
    foreach load $loads {
        set macro [$load getInst]
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        lassign [$load getAvgXY] found pin_x pin_y
        set box [$macro getBBox]
        set x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - 3 * $dbu : [$box xMax] + 3 * $dbu}]
        $inst setLocation [expr {int($x)}] [expr {int($pin_y)}]
        incr moved
    }
}
puts "Hold repair: $moved buffers moved to the macro pins that they drive"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def
report_corners "After repair:" $::env(STAGE_DIR)/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(STAGE_DIR)/cts_timing.rpt
report_design_area
