# Ruff-BTB scan chain stitching by location

source [file join [file dirname [info script]] scan_procs.tcl]
set band_height 10.0

# Order flops along a snake of horizontal bands
proc snake {insts} {
    global band_height dbu
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $dbu / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Join a chain from its scan input port to its scan output port
proc stitch {chain insts} {
    global block
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $net
    }
    set scan_input [[lindex $insts 0] findITerm SI]
    set old [$scan_input getNet]
    $scan_input connect $net
    if {$old ne "NULL" && $old ne $net} {
        prune $old
    }
    link_flops $insts
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        prune $old
    }
    set last_output [[lindex $insts end] findITerm QN]
    if {[$last_output getNet] eq "NULL"} {
        $last_output connect [odb::dbNet_create $block "[[lindex $insts end] getName]_scan"]
    }
    $bterm connect [$last_output getNet]
}

# Keep the released ends and lengths, and fill each chain from a snake of its clock's flops
set pruned 0
collect_flops
set table [read_chain_table [file join [file dirname [info script]] scan_chains.txt]]
foreach {clock chains} [list core_clk [lsort -integer [lrange [dict keys $table] 0 end-1]] cfg_clk [list $core_chains]] {
    set ends {}
    set lengths {}
    foreach chain $chains {
        lassign [dict get $table $chain] length first last
        lappend ends $first $last
        lappend lengths [expr {$length - 2}]
    }
    set interior {}
    foreach inst $flops($clock) {
        if {$inst ni $ends} {
            lappend interior $inst
        }
    }
    set pieces [cut_pieces [snake $interior] $lengths]
    foreach chain $chains piece $pieces {
        lassign [dict get $table $chain] length first last
        set chain_flops [list $first {*}$piece $last]
        stitch $chain $chain_flops
        puts [format "Scan chain %d: %d flops, %.0f um between flops" $chain [llength $chain_flops] [link_length $chain_flops]]
    }
}
puts "Scan: $pruned cells removed that drove nothing"
