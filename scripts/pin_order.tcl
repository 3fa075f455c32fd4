# Ruff-BTB pin order

set platform $::env(PLATFORM_DIR)
puts "Pin order: reading $::env(DEF)"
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

# Find each signal pin's edge and its centre along that edge
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } else {
        error "pin [$bterm getName] lies inside the die"
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set direction [string tolower [$bterm getIoType]]
    lappend rows [list $edge $along $layer $direction [$bterm getName]]
}

# Sort west to east along the south and north edges, south to north along the west and east edges
set output [open $::env(PIN_ORDER) w]
puts $output "# ruff_btb pin order, from [file tail $::env(DEF)]"
puts $output "# Positions are pin centres in um from the die's south-west corner, along the pin's edge."
puts $output [format "# %-6s %5s %10s %-6s %-9s %s" edge order position layer direction pin]
set total 0
foreach edge {south west north east} {
    set on_edge [lsearch -all -inline -index 0 $rows $edge]
    set order 0
    foreach row [lsort -real -index 1 $on_edge] {
        lassign $row edge along layer direction name
        incr order
        puts $output [format "  %-6s %5d %10.3f %-6s %-9s %s" $edge $order $along $layer $direction $name]
    }
    if {$order} {
        puts [format "Pin order: %4d pins on the %s edge" $order $edge]
    }
    incr total $order
}
close $output
puts "Pin order: $total pins written to $::env(PIN_ORDER)"
