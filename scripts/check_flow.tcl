# Ruff-BTB placed design: constraints, macros and supplies

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# Note every query of the constraints that finds nothing
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
puts "Reading the placed design and its constraints"
source [file join [file dirname [info script]] .. flow setup.tcl]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::checked_$query $query
}
verdict constraints_match [expr {![llength $empty_queries]}] \
    [expr {[llength $empty_queries] ? "matches nothing: [join $empty_queries {; }]" : "every query of the constraints finds objects"}]

# Every endpoint and port is timed
set report [file join $::env(STAGE_DIR) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $report
set file [open $report]
set text [join [lsearch -all -inline -not -regexp [split [read $file] \n] {^\[|^\s*$}] \n]
close $file
verdict constrained [expr {$text eq ""}] [expr {$text eq "" ? "no unconstrained endpoint, port or register" : [lindex [split $text \n] 0]}]

# Macros: placed, turned R0 or MY, inside the core, on the grid and on M4 tracks, apart
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set m4_pitch [[$tech findLayer M4] getPitch]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {[$box yMin] % $m4_pitch} {
        lappend problems "$name has its pins off the M4 tracks"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict macros_legal [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "[llength $macros] macros fixed, R0 or MY, in the core, on grid and track, apart"}]

# Supplies: every supply pin on its net, and each net's grid joined and pinned
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict supply_pins [expr {![llength $open_pins]}] \
    [expr {[llength $open_pins] ? "[llength $open_pins] open, first [lindex $open_pins 0]" : "every cell and macro supply pin is connected"}]
foreach net_name {VDD VSS} {
    set joined [expr {![catch {check_power_grid -net $net_name} message]}]
    set pinned [expr {[$block findBTerm $net_name] ne "NULL"}]
    verdict supply_$net_name [expr {$joined && $pinned}] \
        [expr {$joined ? ($pinned ? "grid joined, block pin present" : "no block pin") : "grid not joined: $message"}]
}

# Threshold mix: SLVT on at most 28% of the logic cells
set logic 0
set fastest 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr logic
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr fastest
        }
    }
}
set share [expr {100.0 * $fastest / max($logic, 1)}]
verdict threshold_mix [expr {$share <= 28.0}] [format "SLVT on %d of %d logic cells (%.1f%%), at most 28%%" $fastest $logic $share]

if {$failures} {
    puts "Flow check: $failures failed"
    exit 1
}
puts "Flow check: all passed"
