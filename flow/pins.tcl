# Ruff-BTB pin placement

# Bits of the ports that match, bus by bus in name order, lowest bit first
proc interface_ports {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
                    set bus $name
                    set bit 0
                }
                lappend found [list $bus $bit $name]
                break
            }
        }
    }
    if {![llength $found]} {
        error "no port matches $patterns"
    }
    lmap entry [lsort -dictionary -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }
}

set pin_pitch 0.24
set interface_gap 2.0

# Keep pins off the M5 straps, which would stop their wires at the core edge
set strap_keepout {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
                lappend strap_keepout [list [expr {[$wire xMin] / double($dbu) - 0.1}] [expr {[$wire xMax] / double($dbu) + 0.1}]]
            }
        }
    }
}
set strap_keepout [lsort -unique $strap_keepout]

# Track positions for count pins from x on, going east (1) or west (-1), past the straps
set m5_pitch [expr {[[$tech findLayer M5] getPitch] / double($dbu)}]
set m5_offset 0.012
proc south_slots {x count direction} {
    global pin_pitch strap_keepout m5_pitch m5_offset
    set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    set slots {}
    while {[llength $slots] < $count} {
        set free 1
        foreach range $strap_keepout {
            if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots $x
            set x [expr {$x + $direction * $pin_pitch}]
        } else {
            set x [expr {$x + $direction * $m5_pitch}]
        }
    }
    return $slots
}

proc place_south {names slots} {
    foreach name $names x $slots {
        place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    }
}

# Fetch, clock and reset, and prediction, centred under the bank array
set fetch [interface_ports fetch_*]
set clock_reset {core_clk core_rst_n}
set prediction [interface_ports pred_*]
set centre_count [expr {[llength $fetch] + 2 + [llength $prediction]}]
set trial [south_slots $core_llx [expr {$centre_count + 2 * round($interface_gap / $pin_pitch)}] 1]
set centre_span [expr {[lindex $trial end] - [lindex $trial 0]}]
set fetch_west [expr {($core_llx + $array_east) / 2 - $centre_span / 2}]
set slots [south_slots $fetch_west [llength $fetch] 1]
place_south $fetch $slots
set slots [south_slots [expr {[lindex $slots end] + $interface_gap}] 2 1]
place_south $clock_reset $slots
set slots [south_slots [expr {[lindex $slots end] + $interface_gap}] [llength $prediction] 1]
place_south $prediction $slots
set east_cursor [expr {[lindex $slots end] + $interface_gap}]

# I-cache misses west of fetch, lowest bit west
set misses [interface_ports icm_*]
set slots [lreverse [south_slots [expr {$fetch_west - $interface_gap}] [llength $misses] -1]]
if {[lindex $slots 0] < $core_llx} {
    error "I-cache miss pins run past the west end of the core"
}
place_south $misses $slots

# Evictions and the LLC channels east of the prediction
foreach patterns {{evict_*} {llc_req_*} {llc_rsp_*}} {
    set names [interface_ports $patterns]
    set slots [south_slots $east_cursor [llength $names] 1]
    place_south $names $slots
    set east_cursor [expr {[lindex $slots end] + $interface_gap}]
}
if {$east_cursor - $interface_gap > $core_urx} {
    error "south pins run past the east end of the core"
}
puts "South pins: [format %.3f $pin_pitch] um pitch on M5, last at [format %.2f [expr {$east_cursor - $interface_gap}]] um"

# Register port and scan on the west edge, below the bank array
set west_names [concat [interface_ports {scan_en scan_in* scan_out*}] [interface_ports {cfg_clk cfg_rst_n}] [interface_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}] [interface_ports {cfg_ack cfg_rdata*}]]
set y [expr {$core_lly + 4.0}]
foreach name $west_names {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}
if {$y > $column_south - 2.0} {
    error "west pins run into the bank array"
}

# Every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}
