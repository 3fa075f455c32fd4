# Ruff-BTB layout tables

set platform $::env(PLATFORM_DIR)
set notes_dir $::env(NOTES_DIR)
set run $::env(RUN_NAME)
file mkdir $notes_dir

puts "Layout tables: reading $::env(DEF)"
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
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    global dbu
    format %.3f [expr {$value / $dbu}]
}

# Start a list table in reStructuredText, with the run in its title
proc table_head {title widths columns} {
    global run
    set text ".. list-table:: $title, run ``$run``\n   :header-rows: 1\n   :widths: $widths\n\n"
    append text [table_row $columns]
}

proc table_row {cells} {
    set text ""
    set lead "   * - "
    foreach cell $cells {
        append text "$lead$cell\n"
        set lead "     - "
    }
    return $text
}

proc write_fragment {name text} {
    global notes_dir
    set channel [open $notes_dir/$name.rst w]
    puts -nonewline $channel $text
    close $channel
    puts "Layout tables: wrote $notes_dir/$name.rst"
}

# Outline
set text [table_head "Outline" "40 30 30" {Item Width Height}]
append text [table_row [list Die "[um [$die dx]] um" "[um [$die dy]] um"]]
append text [table_row [list Core "[um [$core dx]] um" "[um [$core dy]] um"]]
append text [table_row [list "Core offset from the die's south-west corner" "[um [expr {[$core xMin] - [$die xMin]}]] um" "[um [expr {[$core yMin] - [$die yMin]}]] um"]]
write_fragment outline $text

# Group the signal pins by interface, each group on one edge
set groups {
    south {icm_*} "``icm_*``"
    south {fetch_*} "``fetch_*``"
    south {core_clk core_rst_n} "``core_clk``, ``core_rst_n``"
    south {pred_*} "``pred_*``"
    south {evict_*} "``evict_*``"
    south {llc_req_*} "``llc_req_*``"
    south {llc_rsp_*} "``llc_rsp_*``"
    west {scan_en scan_in* scan_out*} "``scan_en``, ``scan_in``, ``scan_out``"
    west {cfg_clk cfg_rst_n} "``cfg_clk``, ``cfg_rst_n``"
    west {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} "``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``"
}
set members {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set found 0
    foreach {edge patterns label} $groups {
        if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0} {
            set side [expr {[$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : "other"}]
            set along [expr {$side eq "south" ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
            set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
            dict lappend members $label [list $along $layer $side]
            set found 1
            break
        }
    }
    if {!$found} {
        error "pin $name belongs to no interface group"
    }
}

# Write each group's span in pin order, south edge west to east, then west edge south to north
set rows {}
foreach {edge patterns label} $groups {
    set pins [lsort -real -index 0 [dict get $members $label]]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    set edges [lsort -unique [lmap pin $pins {lindex $pin 2}]]
    if {[llength $edges] != 1 || $edges ne $edge} {
        error "$label is not all on the $edge edge"
    }
    set first [lindex $pins 0 0]
    set last [lindex $pins end 0]
    set span [expr {[llength $pins] == 1 ? [um $first] : "[um $first] to [um $last]"}]
    lappend rows [list $edge $first [list [string totitle $edge] $label [llength $pins] $span [join $layers {, }]]]
}
set text [table_head "Signal pins by group" "10 38 8 28 10" {Edge "Group, in pin order" Pins "Centres along the edge (um)" Layer}]
foreach edge {south west} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        append text [table_row [lindex $row 2]]
    }
}
set pin_count [tcl::mathop::+ {*}[lmap {edge patterns label} $groups {llength [dict get $members $label]}]]
append text "\nThe table counts $pin_count signal pins. Positions are measured from the die's south-west\ncorner, along the south edge in x and along the west edge in y.\n"
write_fragment pin_groups $text

# Supply pins: the top straps of each supply net
set text [table_head "Supply pins" "12 10 10 14 14 20 20" {Net Layer Straps "Width (um)" "Pitch (um)" "First and last centre, x (um)" "Extent in y (um)"}]
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 [lsort -unique $straps]]
    if {[llength $straps] < 2} {
        error "$net_name has [llength $straps] straps on M9"
    }
    lassign [lindex $straps 0] x1 x2 y1 y2
    set pitch [expr {[lindex $straps 1 0] - $x1}]
    set centres [lmap strap $straps {expr {([lindex $strap 0] + [lindex $strap 1]) / 2}}]
    append text [table_row [list "``$net_name``" M9 [llength $straps] [um [expr {$x2 - $x1}]] [um $pitch] \
        "[um [lindex $centres 0]] to [um [lindex $centres end]]" "[um $y1] to [um $y2]"]]
}
write_fragment supply_pins $text

# Macros: place, orientation and the edge that their pins face
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros]
set text [table_head "Macro placement" "36 18 22 10 14" {Instance Master "South-west corner, x and y (um)" Orientation "Pins face"}]
foreach inst $macros {
    set box [$inst getBBox]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set facing [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
    append text [table_row [list "``[$inst getName]``" "``[[$inst getMaster] getName]``" \
        "[um [$box xMin]], [um [$box yMin]]" [$inst getOrient] $facing]]
}
append text "\nThe table lists [llength $macros] macros. Positions are measured from the die's south-west corner.\n"
write_fragment macros $text

# Macro outline by name
proc macro_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no macro $name"
    }
    return [$inst getBBox]
}

# Channels between the macros, and the routing channel under the array
set text [table_head "Channels" "34 46 20" {Channel Between "Width (um)"}]
for {set pair 0} {$pair < 4} {incr pair} {
    set west [macro_box u_bank_[expr {2 * $pair}].u_data_ram.u_macro]
    set east [macro_box u_bank_[expr {2 * $pair + 1}].u_data_ram.u_macro]
    append text [table_row [list "Bank channel $pair" "banks [expr {2 * $pair}] and [expr {2 * $pair + 1}]" [um [expr {[$east xMin] - [$west xMax]}]]]]
}
set array_east [macro_box u_bank_7.u_data_ram.u_macro]
set line_west [macro_box u_pack.u_line_half0.u_macro]
set line_east [macro_box u_pack.u_line_half1.u_macro]
set staging_west [macro_box u_unpack.u_stage_half0.u_macro]
set staging_east [macro_box u_unpack.u_stage_half1.u_macro]
set filter [macro_box u_filter.u_filter_ram.u_macro]
set tag_south [[macro_box u_bank_0.u_tag_ram.u_macro] yMin]
append text [table_row [list "Array to line store" "bank 7 and the line store" [um [expr {[$line_west xMin] - [$array_east xMax]}]]]]
append text [table_row [list "Line-store channel" "the two line-store macros" [um [expr {[$line_east xMin] - [$line_west xMax]}]]]]
append text [table_row [list "Staging channel" "the two staging macros" [um [expr {[$staging_east xMin] - [$staging_west xMax]}]]]]
append text [table_row [list "Line store to staging" "the line-store and staging pairs, north to south" [um [expr {[$staging_west yMin] - [$line_west yMax]}]]]]
append text [table_row [list "Line store to filter" "the line store and the filter" [um [expr {[$filter xMin] - [$line_east xMax]}]]]]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box yMax] == $tag_south} {
        append text [table_row [list "Routing channel" "the south strip and the bank array, north to south" [um [$box dy]]]]
        append text [table_row [list "South strip" "the south edge of the core and the routing channel" [um [expr {[$box yMin] - [$core yMin]}]]]]
    }
}
write_fragment channels $text
