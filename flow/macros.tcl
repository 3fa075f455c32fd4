# Ruff-BTB macro placement

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Instances of one SRAM under one unit, in name order
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "no $master under $pattern"
    }
    return [lsort -dictionary $found]
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    list [expr {[$cell getWidth] / $scale}] [expr {[$cell getHeight] / $scale}]
}

proc place {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts "Macro [format {%-48s %-6s %8.3f %8.3f} $name $orientation $x $y]"
}

# Bank columns: data over tag, in pairs mirrored about a shared channel, pins facing it
lassign [macro_size fakeram_256x128] column_width data_height
lassign [macro_size fakeram_256x64] tag_width tag_height
set bank_channel 24.0
set pair_width [expr {2 * $column_width + $bank_channel}]
set data_south [expr {$core_ury - $data_height}]
# Stand each data macro two M4 tracks above its tag macro. Abutted, the data macro's lowest pin lies
# closer to the tag macro's M4 obstruction than the spacing to wide metal allows, and cannot be routed.
set stack_gap [expr {2 * [[$tech findLayer M4] getPitch] / double($dbu)}]
set column_south [expr {$data_south - $stack_gap - $tag_height}]
foreach data [find_macros fakeram_256x128 *bank*] tag [find_macros fakeram_256x64 *bank*] {
    regexp {bank[^0-9]*([0-9]+)} $data -> bank
    regexp {bank[^0-9]*([0-9]+)} $tag -> tag_bank
    if {$bank != $tag_bank} {
        error "bank order differs between $data and $tag"
    }
    set x [expr {$core_llx + ($bank / 2) * $pair_width + ($bank % 2) * ($column_width + $bank_channel)}]
    set orientation [expr {$bank % 2 ? "R0" : "MY"}]
    place $data $x $data_south $orientation
    place $tag $x $column_south $orientation
}
set array_east [expr {$core_llx + 4 * $pair_width}]

# Line store and staging store: mirrored pairs east of the array, staging above
lassign [macro_size fakeram7_64x256] store_width store_height
set store_gap 20.0
# Give the line store and staging pairs 34 um channels: each faces 1,042 macro pins, and at 30 um the
# line store channel was the tightest place of the global route.
set store_channel 34.0
set store_west [expr {$array_east + $store_gap}]
foreach name [find_macros fakeram7_64x256 *u_pack*] x [list $store_west [expr {$store_west + $store_width + $store_channel}]] orientation {MY R0} {
    place $name $x $column_south $orientation
}
foreach name [find_macros fakeram7_64x256 *u_unpack*] x [list $store_west [expr {$store_west + $store_width + $store_channel}]] orientation {MY R0} {
    place $name $x [expr {$core_ury - $store_height}] $orientation
}

# Filter on the east edge beside the line store, pins facing it
lassign [macro_size fakeram7_256x32] filter_width filter_height
set filter_west [expr {$core_urx - $filter_width}]
set filter_gap [expr {$filter_west - ($store_west + 2 * $store_width + $store_channel)}]
if {$filter_gap < 14.0} {
    error "the filter stands [format %.2f $filter_gap] um from the line store, too close for tapped rows"
}
place [find_macros fakeram7_256x32 *u_filter*] $filter_west $column_south R0
