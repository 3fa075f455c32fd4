# Ruff-BTB lookup slack by bank

source [file join [file dirname [info script]] .. flow setup.tcl]

# Take extracted parasitics and the built clock tree where given, else placement estimates and ideal clocks
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
    set basis "extracted parasitics, propagated clocks"
} else {
    estimate_parasitics -placement
    set basis "placement parasitics, ideal clocks"
}

set failures 0

# Worst setup path at SS between two groups of objects, as slack, start and end
proc worst_path {from to} {
    if {![llength $from] || ![llength $to]} {
        return {}
    }
    set paths [find_timing_paths -from $from -to $to -path_delay max -corner ss -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc report_leg {bank leg found} {
    global failures
    if {![llength $found]} {
        puts [format "bank %d  %-10s  no path found" $bank $leg]
        incr failures
        return {}
    }
    lassign $found slack start end
    puts [format "bank %d  %-10s  %8.1f ps  %s -> %s" $bank $leg $slack $start $end]
    return $slack
}

# Registers of the lookup pipeline in the south strip
set fetch_registers [get_cells -quiet u_lookup.lookup_address*]
set combined_registers [get_cells -quiet u_lookup.combined_*]
set prediction_registers [get_cells -quiet u_lookup.pred_*]
puts "Lookup slack, setup at SS, $basis"
puts "Registers: [llength $fetch_registers] fetch, [llength $combined_registers] combined, [llength $prediction_registers] prediction"

# The combined register feeds the prediction register for every bank alike
set prediction_leg [worst_path $combined_registers $prediction_registers]

set summary {}
for {set bank 0} {$bank < 8} {incr bank} {
    set macros [get_cells -quiet u_bank_$bank.*u_macro]
    set macro_names [lmap macro $macros {get_full_name $macro}]
    set address_pins [get_pins -quiet [concat [lmap name $macro_names {string cat $name /addr_in*}] [lmap name $macro_names {string cat $name /ce_in}]]]
    set return_registers [get_cells -quiet u_bank_$bank.return_*]
    if {[llength $macros] != 2} {
        puts "bank $bank: [llength $macros] macros found, 2 expected"
        incr failures
    }

    set slacks {}
    lappend slacks [report_leg $bank address [worst_path $fetch_registers $address_pins]]
    lappend slacks [report_leg $bank read [worst_path $macros $return_registers]]
    lappend slacks [report_leg $bank return [worst_path $return_registers $combined_registers]]
    lappend slacks [report_leg $bank prediction $prediction_leg]

    set slacks [lsearch -all -inline -not $slacks {}]
    if {[llength $slacks] == 4} {
        set worst [tcl::mathfunc::min {*}$slacks]
        puts [format "bank %d  %-10s  %8.1f ps" $bank worst $worst]
        lappend summary [format "%.1f" $worst]
    } else {
        lappend summary missing
    }
}
puts "Worst lookup slack by bank (ps): $summary"

if {$failures} {
    puts "Lookup slack: $failures figures not found"
    exit 1
}
