# Ruff-BTB ECO 1 pictures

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
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the added cells by kind
set added {}
set file [open $::env(ADDED)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] name master kind
    dict lappend added $kind $name
}
close $file

# Highlight cells by name or pattern in a group
proc highlight {names group} {
    foreach name $names {
        select -type Inst -name $name -highlight $group
    }
}

# Frame the change: the cells that carry the new function, the repair and the tree
set change [concat [dict get $added function] [dict get $added tree] [expr {[dict exists $added repair] ? [dict get $added repair] : {}}]]
# The register block lies in the west end of the south strip; the event stage beside the filter, in the
# east, is left out of the frame
set boxes {}
foreach name $change {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < 120 * $dbu} {
        lappend boxes $box
    }
}
set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
puts [format "ECO picture: the change in the register block spans %.1f to %.1f um in x and %.1f to %.1f um in y" \
    [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}]]

file delete $::env(SPARE_IMAGE) $::env(ZOOM_IMAGE)
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # Map the spare clusters over the whole block
    gui::fit
    highlight {spare_*} 0
    save_image -width 1600 $::env(SPARE_IMAGE)

    # Zoom on the register block, where the counters, their gates and the read path went
    gui::clear_highlights -1
    highlight $change 1
    highlight {spare_*} 0
    save_image -area [list [expr {double($x_min) / $dbu - 5}] [expr {double($y_min) / $dbu - 5}] \
        [expr {double($x_max) / $dbu + 5}] [expr {double($y_max) / $dbu + 5}]] -width 1200 $::env(ZOOM_IMAGE)
} false

foreach image [list $::env(SPARE_IMAGE) $::env(ZOOM_IMAGE)] {
    if {![file exists $image]} {
        puts "Picture $image not written"
        exit 1
    }
}
