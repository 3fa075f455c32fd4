# Ruff-BTB scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_chains 8
set band_height 10.0

# Clock port behind a clock pin, traced through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Flop whose data pin the net reaches through buffers and inverters alone
proc next_stage {net} {
    foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
            return $inst
        }
        if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master] && [$load isInputSignal]} {
            set found [next_stage [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Sort the scan flops by clock; pair each synchronizer's first stage with its second
set flops(core_clk) {}
set flops(cfg_clk) {}
set follower [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {core_clk cfg_clk}} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    lappend flops($clock) $inst
    if {[string match *_sync.meta* [$inst getName]]} {
        set second [next_stage [[$inst findITerm QN] getNet]]
        if {$second eq ""} {
            error "synchronizer stage [$inst getName] feeds no second stage"
        }
        dict set follower $inst $second
    }
}
set seconds [dict values $follower]

# Order the flops along a snake of horizontal bands, keeping each synchronizer pair adjacent
proc snake {insts} {
    global band_height dbu follower seconds
    set keyed {}
    foreach inst $insts {
        if {$inst in $seconds} {
            continue
        }
        lassign [$inst getLocation] x y
        set band [expr {int($y / $dbu / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $entry 2]
        lappend order $inst
        if {[dict exists $follower $inst]} {
            lappend order [dict get $follower $inst]
        }
    }
    return $order
}

# Remove the tie cells and buffers that drove a scan output and now drive nothing
proc prune {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        set inst [[lindex $iterms 0] getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            prune $input
        }
        set iterms {}
    }
    if {![llength $iterms]} {
        odb::dbNet_destroy $net
    }
}

# Join a chain: scan input port, flops in order, scan output port
proc stitch {chain insts} {
    global block scan_lengths
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $net
    }
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        prune $old
    }
    $bterm connect $net
    lappend scan_lengths $chain [llength $insts]
}

# Cut the core_clk snake into equal chains, never between a synchronizer's two stages
set scan_lengths {}
set order [snake $flops(core_clk)]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * [llength $order] / $core_chains - 1}]
    if {$end > $start && [dict exists $follower [lindex $order $end]]} {
        incr end
    }
    stitch $chain [lrange $order $start $end]
    set start [expr {$end + 1}]
}

# One chain for the register port's clock
stitch $core_chains [snake $flops(cfg_clk)]
puts "Scan chains (chain flops): $scan_lengths"
