# Ruff-BTB setup endpoints by path class
#
# Times a routed database with its extracted parasitics and built clock tree at SS, derates and
# uncertainty included, under the functional constraints in SDC_FILE (scan_en held low), and sorts every
# endpoint whose worst setup slack lies below SLACK_MAX (ps, 0 by default) into a path class: port
# inputs and outputs by interface, each bank's lookup legs, clock-gate enables, flop to macro, macro to
# flop, and flop to flop by the unit of the endpoint. Writes a table in reStructuredText to CLASS_TABLE
# when that is set. A database without paths to judge fails.

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC_FILE)

set slack_max [expr {[info exists ::env(SLACK_MAX)] ? double($::env(SLACK_MAX)) : 0.0}]
set core_period [get_property [get_clocks core_clk] period]
puts [format "Path classes: %s at SS with %s, core_clk at %.0f ps, endpoints under %+.1f ps" \
    $::env(DESIGN_INPUT) $::env(SDC_FILE) $core_period $slack_max]

# Interface of a port, from its name
proc interface {port} {
    foreach {pattern name} {
        fetch_* fetch pred_* prediction evict_* evictions icm_* "I-cache miss"
        llc_req_* "LLC request" llc_rsp_* "LLC response" cfg_* "register port" scan_* scan
        core_rst_n "core reset" cfg_rst_n "register-port reset"
    } {
        if {[string match $pattern $port]} {
            return $name
        }
    }
    return "other ($port)"
}

# Unit of an instance: its first level when that is a unit instance, else the top
proc unit {instance} {
    set first [lindex [split $instance .] 0]
    expr {[string match u_* $first] ? $first : "top"}
}

# Class of a path from its startpoint and endpoint
proc path_class {start end} {
    set start_port [expr {[string first / $start] < 0}]
    set end_port [expr {[string first / $end] < 0}]
    if {$start_port && $end_port} {
        return "port to port"
    }
    if {$start_port} {
        return "input, [interface $start]"
    }
    if {$end_port} {
        return "output, [interface $end]"
    }
    set start_instance [file dirname $start]
    set end_instance [file dirname $end]
    set end_pin [file tail $end]
    set start_macro [string match fakeram* [get_property [get_cells $start_instance] ref_name]]
    set end_cell [get_property [get_cells $end_instance] ref_name]
    set end_macro [string match fakeram* $end_cell]
    if {[string match u_lookup.lookup_address* $start_instance] && $end_macro
            && [regexp {^(u_bank_[0-7])\.} $end_instance -> bank]} {
        return "lookup address, $bank"
    }
    if {$start_macro && [regexp {^(u_bank_[0-7])\.return_} $end_instance -> bank]
            && [string match $bank.* $start_instance]} {
        return "lookup read, $bank"
    }
    if {[regexp {^(u_bank_[0-7])\.return_} $start_instance -> bank] && [string match u_lookup.combined_* $end_instance]} {
        return "lookup return, $bank"
    }
    if {[string match u_lookup.combined_* $start_instance] && [string match u_lookup.pred_* $end_instance]} {
        return "lookup prediction"
    }
    if {[string match ICG* $end_cell] && $end_pin eq "ENA"} {
        return "clock-gate enable, [unit $end_instance]"
    }
    if {$end_macro} {
        return "flop to macro, [unit $end_instance]"
    }
    if {$start_macro} {
        return "macro to flop, [unit $end_instance]"
    }
    return "flop to flop, [unit $end_instance]"
}

# Worst setup path of every endpoint under the bound, at SS
set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max]
set classes [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set class [path_class $start $end]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 worst $slack total 0.0 start $start end $end]
    }
    dict with classes $class {
        incr count
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
        if {$slack <= $worst} {
            set worst $slack
            set start $start
            set end $end
        }
    }
}

# Worst slack overall, setup at SS and hold at FF, as a bound on what the table leaves out
set worst_setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -scenes ss -group_path_count 1] {get_property $path slack}]]
set worst_hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -scenes ff -group_path_count 1] {get_property $path slack}]]
puts [format "Path classes: worst setup at SS %.1f ps, worst hold at FF %.1f ps, %d endpoints under %+.1f ps in %d classes" \
    $worst_setup $worst_hold [llength $paths] $slack_max [dict size $classes]]

set rows [lsort -real -index 1 [lmap class [dict keys $classes] {
    list $class [dict get $classes $class worst]
}]]
foreach row $rows {
    set class [lindex $row 0]
    dict with classes $class {
        puts [format "  %-36s %6d endpoints  worst %8.1f ps  total negative %10.1f ps  %s -> %s" \
            $class $count $worst $total $start $end]
    }
}

if {[info exists ::env(CLASS_TABLE)]} {
    set channel [open $::env(CLASS_TABLE) w]
    puts $channel ".. Generated by scripts/path_classes.tcl; do not edit."
    puts $channel ""
    puts $channel [format ".. list-table:: Setup endpoints under %+.1f ps at SS, core_clk at %.0f ps, by class" $slack_max $core_period]
    puts $channel "   :header-rows: 1"
    puts $channel "   :widths: 30 10 12 14 34"
    puts $channel ""
    puts $channel "   * - Class\n     - Endpoints\n     - Worst (ps)\n     - Total negative (ps)\n     - Worst path"
    foreach row $rows {
        set class [lindex $row 0]
        dict with classes $class {
            puts $channel "   * - $class\n     - $count\n     - [format %.1f $worst]\n     - [format %.1f $total]\n     - ``$start`` to ``$end``"
        }
    }
    puts $channel ""
    puts $channel [format "Worst setup at SS %.1f ps and worst hold at FF %.1f ps." $worst_setup $worst_hold]
    close $channel
    puts "Path classes: table written to $::env(CLASS_TABLE)"
}
if {![llength [find_timing_paths -path_delay max -scenes ss -group_path_count 1]]} {
    puts "Path classes: no setup path found"
    exit 1
}
