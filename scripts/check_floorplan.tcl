# Ruff-BTB floorplan and scan targets

set platform $::env(PLATFORM_DIR)
puts "Reading $::env(DEF)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Outline: die and core at their frozen sizes, to the database unit. Rounded, they are 405.16 x 188.46 um
# and 403.0 x 183.06 um.
set frozen_die {405.162 188.460}
set frozen_core {403.002 183.060}
foreach {name box frozen} [list die $die $frozen_die core $core $frozen_core] {
    lassign [lmap size $frozen {expr {round($size * $dbu)}}] width height
    verdict ${name}_size [expr {[$box dx] == $width && [$box dy] == $height}] \
        [format "%d x %d DBU (%.3f x %.3f um), frozen at %d x %d" [$box dx] [$box dy] \
            [expr {[$box dx] / $dbu}] [expr {[$box dy] / $dbu}] $width $height]
}

# Utilization: cells, taps and macros over the core. It was 48% at the freeze, and the line merge of
# review case SR-4 added about 3 points (51.0% routed), so the window ends at 52%.
set utilization_window {48.0 52.0}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
lassign $utilization_window lowest highest

# Hold a placed design to the ceiling alone. The freeze figure is of the routed design, and the clock
# tree and hold buffers still to come add about 1.5 points to a placed one.
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set wired 1
        break
    }
}
if {$wired} {
    verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
        [format "%.2f%% of %.0f um2, routed design, window %.1f to %.1f%%" $utilization $core_area $lowest $highest]
} else {
    verdict utilization [expr {$utilization <= $highest}] \
        [format "%.2f%% of %.0f um2, placed design, at most %.1f%% (at least %.1f%% once routed)" $utilization \
            $core_area $highest $lowest]
}

# Keep-outs: each macro edge on the core edge or 14 um in; rows 2 um clear of every macro
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap != 0 && $gap < 14.0 * $dbu} {
            lappend problems "[$inst getName] [format %.2f [expr {$gap / $dbu}]] um from the core edge"
        }
    }
    foreach row [$block getRows] {
        set rows [$row getBBox]
        if {[$rows xMin] < [$box xMax] + 1.9 * $dbu && [$box xMin] - 1.9 * $dbu < [$rows xMax] &&
            [$rows yMin] < [$box yMax] + 1.9 * $dbu && [$box yMin] - 1.9 * $dbu < [$rows yMax]} {
            lappend problems "row [$row getName] inside the halo of [$inst getName]"
        }
    }
}
verdict keepouts [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "[llength $macros] macros on the core edge or 14 um in, 2 um halos clear of rows"}]

# Macro orientation
set turned {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
verdict orientation [expr {![llength $turned]}] [expr {[llength $turned] ? [join $turned {; }] : "every macro R0 or MY"}]

# Pins: the south edge in interface order, each bus lowest bit west; register port and scan west
set south_order {icm_* fetch_* {core_clk core_rst_n} pred_* evict_* llc_req_* llc_rsp_*}
set problems {}
set edge_of {}
set x_of {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    set name [$bterm getName]
    if {[$box yMin] == [$die yMin]} {
        dict set edge_of $name south
    } elseif {[$box xMin] == [$die xMin]} {
        dict set edge_of $name west
    } elseif {[$box yMax] == [$die yMax]} {
        dict set edge_of $name north
    } else {
        dict set edge_of $name east
    }
    dict set x_of $name [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
set previous_east -1
set previous ""
foreach patterns $south_order {
    set west 1e12
    set east -1
    set buses {}
    dict for {name edge} $edge_of {
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {!$hit} {
            continue
        }
        if {$edge ne "south"} {
            lappend problems "$name on the $edge edge"
            continue
        }
        set x [dict get $x_of $name]
        set west [expr {min($west, $x)}]
        set east [expr {max($east, $x)}]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            dict lappend buses $bus [list $bit $x]
        }
    }
    if {$east < 0} {
        lappend problems "no south pin for $patterns"
        continue
    }
    if {$west < $previous_east} {
        lappend problems "$patterns overlaps $previous"
    }
    dict for {bus bits} $buses {
        set xs [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
        if {$xs ne [lsort -real $xs]} {
            lappend problems "$bus bits out of order"
        }
    }
    dict set span $patterns [list $west $east]
    set previous_east $east
    set previous $patterns
}
set array_west 1e12
set array_east -1
foreach inst $macros {
    if {[string match fakeram_256x* [[$inst getMaster] getName]]} {
        set array_west [expr {min($array_west, [[$inst getBBox] xMin])}]
        set array_east [expr {max($array_east, [[$inst getBBox] xMax])}]
    }
}
if {[dict exists $span fetch_*] && [dict exists $span pred_*]} {
    set offset [expr {(([lindex [dict get $span fetch_*] 0] + [lindex [dict get $span pred_*] 1]) - ($array_west + $array_east)) / 2.0 / $dbu}]
    if {abs($offset) > 5.0} {
        lappend problems "fetch and prediction centred [format %.1f $offset] um off the bank array"
    }
}
dict for {name edge} $edge_of {
    if {[string match cfg_* $name] || [string match scan_* $name]} {
        if {$edge ne "west"} {
            lappend problems "$name on the $edge edge"
        }
    }
}
verdict pins [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "south edge in interface order, bits west to east, fetch and prediction centred, register port and scan west"}]

# Chains: from each scan input through scan inputs of flops to a scan output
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

# Scan flops or scan outputs that a net reaches, through buffers and inverters
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]] && [$load isInputSignal]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set problems {}
set lengths {}
set chained 0
set chain 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set expected [expr {$chain == 8 ? "cfg_clk" : "core_clk"}]
    set loads [expr {[$bterm getNet] eq "NULL" ? {} : [scan_loads [$bterm getNet]]}]
    set length 0
    set last ""
    while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0]]} {
        set last [lindex $loads 0]
        incr length
        set clock [clock_port [$last findITerm CLK]]
        if {$clock ne $expected} {
            lappend problems "chain $chain holds [$last getName] on '$clock'"
        }
        set loads [scan_loads [[$last findITerm QN] getNet]]
    }
    if {[llength $loads] != 1 || [lindex $loads 0] ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain does not end alone on scan_out\[$chain\] after $length flops"
    }
    if {$last ne "" && [string match *_sync.meta* [$last getName]]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr chained $length
    incr chain
}
# Count every scan flop but the spares of an ECO part, whose inputs are tied and which join no chain
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr flops
    }
}
if {$chain != 9} {
    lappend problems "$chain chains"
}
if {$chained != $flops} {
    lappend problems "$chained of $flops scan flops on chains"
}
verdict chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "9 chains of $lengths flops, chain 8 on cfg_clk alone, every flop chained[expr {$spare_flops ? " but $spare_flops spares" : ""}]"}]

# Routing layers: no signal pin or wire above M7
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set problems {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
set end_decode [expr {[info exists ::odb::dbWireDecoder_END_DECODE] ? $::odb::dbWireDecoder_END_DECODE : 12}]
set routed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} {
        continue
    }
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $end_decode} {
        if {![catch {[$decoder getLayer] getRoutingLevel} level] && $level > $top_level} {
            lappend problems "net [$net getName] on [[$decoder getLayer] getName]"
            break
        }
    }
}
verdict routing_layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "signal pins, and wires of $routed routed nets, on M7 and below"}]

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
