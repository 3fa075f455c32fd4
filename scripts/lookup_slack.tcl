# Ruff-BTB lookup slack by bank

source [file join [file dirname [info script]] .. flow setup.tcl]

# Take extracted parasitics and the built clock tree where given, else placement estimates and ideal clocks.
# Read the parasitics for each corner, since one read for both left hold at FF a few ps off sign-off's.
if {[info exists ::env(SPEF)]} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(SPEF)
    }
    set_propagated_clock [all_clocks]
    set basis "extracted parasitics and propagated clocks"
    set hold_timed 1
} else {
    estimate_parasitics -placement
    set basis "placement parasitics and ideal clocks"
    set hold_timed 0
}

set failures 0

# Worst path between two groups of objects, as slack, start and end
proc worst_path {from to delay corner} {
    if {![llength $from] || ![llength $to]} {
        return {}
    }
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc report_leg {bank leg found} {
    global failures
    if {![llength $found]} {
        puts [format "bank %s  %-10s  no path found" $bank $leg]
        incr failures
        return {}
    }
    lassign $found slack start end
    puts [format "bank %s  %-10s  %8.1f ps  %s -> %s" $bank $leg $slack $start $end]
    return $slack
}

# Registers of the lookup pipeline in the south strip, ended at their data pins so that scan hops are left out
set fetch_registers [get_cells -quiet u_lookup.lookup_address*]
set combined_registers [get_cells -quiet u_lookup.combined_*]
set combined_data [get_pins -quiet u_lookup.combined_*/D]
set prediction_registers [get_cells -quiet u_lookup.pred_*]
set prediction_data [get_pins -quiet u_lookup.pred_*/D]
# Name the period timed at, from the constraints read, since each speed grade has its own
set core_period [get_property [get_clocks core_clk] period]
puts "Lookup slack, setup at SS[expr {$hold_timed ? " and hold at FF" : ""}], $basis, core_clk at [format %.0f $core_period] ps"
puts "Registers: [llength $fetch_registers] fetch, [llength $combined_registers] combined, [llength $prediction_registers] prediction"

# The combined register feeds the prediction register for every bank alike
set prediction_leg [worst_path $combined_registers $prediction_data max ss]
if {$hold_timed} {
    set prediction_hold [worst_path $combined_registers $prediction_data min ff]
}

set summary {}
set rows {}
for {set bank 0} {$bank < 8} {incr bank} {
    set macros [get_cells -quiet u_bank_$bank.*u_macro]
    set macro_names [lmap macro $macros {get_full_name $macro}]
    set address_pins [get_pins -quiet [concat [lmap name $macro_names {string cat $name /addr_in*}] [lmap name $macro_names {string cat $name /ce_in}]]]
    set return_registers [get_cells -quiet u_bank_$bank.return_*]
    set return_data [get_pins -quiet u_bank_$bank.return_*/D]
    if {[llength $macros] != 2} {
        puts "bank $bank: [llength $macros] macros found, 2 expected"
        incr failures
    }

    # Setup at SS, leg by leg
    set legs [list \
        address [list $fetch_registers $address_pins] \
        read [list $macros $return_data] \
        return [list $return_registers $combined_data]]
    set slacks {}
    foreach {leg ends} $legs {
        lappend slacks [report_leg $bank $leg [worst_path {*}$ends max ss]]
    }
    lappend slacks [report_leg $bank prediction $prediction_leg]

    # Hold at FF over the bank's own legs, on the routed design alone
    set hold ""
    if {$hold_timed} {
        set holds {}
        foreach {leg ends} $legs {
            lappend holds [report_leg $bank "$leg hold" [worst_path {*}$ends min ff]]
        }
        set holds [lsearch -all -inline -not $holds {}]
        if {[llength $holds] == 3} {
            set hold [tcl::mathfunc::min {*}$holds]
            puts [format "bank %d  %-10s  %8.1f ps" $bank "worst hold" $hold]
        }
    }

    set slacks [lsearch -all -inline -not $slacks {}]
    if {[llength $slacks] == 4} {
        set worst [tcl::mathfunc::min {*}$slacks]
        puts [format "bank %d  %-10s  %8.1f ps" $bank worst $worst]
        lappend summary [format "%.1f" $worst]
        lappend rows [list $bank {*}[lrange $slacks 0 2] $worst $hold]
    } else {
        lappend summary missing
    }
    if {[llength $slacks] == 4 && $worst < 0} {
        puts "bank $bank: lookup setup missed by [format %.1f [expr {-$worst}]] ps"
        incr failures
    }
    if {$hold ne "" && $hold < 0} {
        puts "bank $bank: lookup hold missed by [format %.1f [expr {-$hold}]] ps"
        incr failures
    }
}
puts "Worst lookup slack by bank (ps): $summary"
if {$hold_timed} {
    set prediction_hold_slack [report_leg all "prediction hold" $prediction_hold]
    if {$prediction_hold_slack ne "" && $prediction_hold_slack < 0} {
        puts "prediction leg: hold missed by [format %.1f [expr {-$prediction_hold_slack}]] ps"
        incr failures
    }
}

# Write the table of the banks in reStructuredText where asked
if {[info exists ::env(LOOKUP_TABLE)]} {
    set run [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : [file rootname [file tail $::env(DESIGN_INPUT)]]}]
    set channel [open $::env(LOOKUP_TABLE) w]
    puts $channel ".. list-table:: Lookup slack by bank (ps), run ``$run``"
    puts $channel "   :header-rows: 1"
    puts $channel "   :widths: 10 18 18 18 18 18"
    puts $channel ""
    set lead "   * - "
    foreach heading {Bank "Address leg" Compare "Return leg" "Worst setup" "Worst hold at FF"} {
        puts $channel "$lead$heading"
        set lead "     - "
    }
    foreach row $rows {
        lassign $row bank address read return worst hold
        puts $channel "   * - $bank"
        foreach value [list $address $read $return $worst] {
            puts $channel "     - [format %.1f $value]"
        }
        puts $channel "     - [expr {$hold eq "" ? "not timed" : [format %.1f $hold]}]"
    }
    puts $channel ""
    puts $channel "Setup is timed at SS and hold at FF, with $basis, and ``core_clk`` at [format %.0f $core_period] ps."
    puts $channel "The prediction leg, from the combined register to the output register, is the same for"
    puts $channel "every bank and has [format %.1f [lindex $prediction_leg 0]] ps of setup slack[expr {$hold_timed ? " and [format %.1f [lindex $prediction_hold 0]] ps of hold slack" : ""}]."
    close $channel
    puts "Lookup slack: table written to $::env(LOOKUP_TABLE)"
}

if {$failures} {
    puts "Lookup slack: $failures figures missing or missed"
    exit 1
}
