# Ruff-BTB scan chain procedures

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_chains 8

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

# Sort the scan flops by clock, and pair each synchronizer's first stage with its second
proc collect_flops {} {
    global block flops follower seconds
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
}

# Read the released table: length and end flops of each chain
proc read_chain_table {path} {
    global block flops follower seconds
    set table [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 5} {
            error "unparsed line in $path: $line"
        }
        lassign $fields chain length inverts first last
        set ends {}
        foreach name [list $first $last] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "chain $chain: end flop $name is not in the design"
            }
            if {[dict exists $follower $inst] || $inst in $seconds} {
                error "chain $chain: end flop $name is a synchronizer stage"
            }
            lappend ends $inst
        }
        set clock [expr {$chain < $::core_chains ? "core_clk" : "cfg_clk"}]
        foreach inst $ends {
            if {$inst ni $flops($clock)} {
                error "chain $chain: end flop [$inst getName] is not clocked from $clock"
            }
        }
        dict set table $chain [list $length {*}$ends]
    }
    close $file
    if {[dict size $table] != $::core_chains + 1} {
        error "$path holds [dict size $table] chains, not [expr {$::core_chains + 1}]"
    }
    return $table
}

# Cut an order of interior flops into pieces of the given lengths, never between a synchronizer's
# two stages. Where a cut would fall between them, the next single flop takes the last place.
proc cut_pieces {order lengths} {
    global follower seconds
    set units {}
    foreach inst $order {
        if {$inst in $seconds} {
            continue
        }
        if {[dict exists $follower $inst]} {
            lappend units [list $inst [dict get $follower $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    set pieces {}
    foreach length $lengths {
        set piece {}
        while {[llength $piece] < $length} {
            if {![llength $units]} {
                error "too few flops for a chain of $length"
            }
            set index 0
            while {[llength $piece] + [llength [lindex $units $index]] > $length} {
                incr index
                if {$index >= [llength $units]} {
                    error "no single flop left to close a chain of $length"
                }
            }
            lappend piece {*}[lindex $units $index]
            set units [lreplace $units $index $index]
        }
        lappend pieces $piece
    }
    if {[llength $units]} {
        error "[llength $units] flops left over after the cut"
    }
    return $pieces
}

# Remove the tie cells, buffers and inverters that drove a scan input and now drive nothing
proc prune {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        set inst [[lindex $iterms 0] getInst]
        if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr ::pruned
        foreach input $inputs {
            prune $input
        }
        set iterms {}
    }
    if {![llength $iterms]} {
        odb::dbNet_destroy $net
    }
}

# Join flops one after another, each scan input to the QN net of the flop before
proc link_flops {insts} {
    global block
    set previous ""
    foreach inst $insts {
        if {$previous ne ""} {
            set net [[$previous findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$previous getName]_scan"]
                [$previous findITerm QN] connect $net
            }
            set scan_input [$inst findITerm SI]
            set old [$scan_input getNet]
            if {$old ne $net} {
                $scan_input disconnect
                $scan_input connect $net
                if {$old ne "NULL"} {
                    prune $old
                }
            }
        }
        set previous $inst
    }
}

# Sum of the distances between linked flops, in micrometres
proc link_length {insts} {
    global dbu
    set total 0
    foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
        lassign [$from getLocation] x0 y0
        lassign [$to getLocation] x1 y1
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [expr {double($total) / $dbu}]
}
