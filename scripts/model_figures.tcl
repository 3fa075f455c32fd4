# Ruff-BTB timing model figures

set run $::env(RUN_NAME)
set output $::env(FIGURES)
set corners {ss tt ff}

# Read each arc's first table entry, at zero input slew and the smallest load, as
# {pin related timing_type early kind value}
proc read_arcs {path} {
    set channel [open $path r]
    set arcs {}
    set pin ""
    set related ""
    set type ""
    set early 0
    set kind ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set early 0
            continue
        }
        if {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
            continue
        }
        if {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
            continue
        }
        if {[regexp {^\s*sdf_cond :} $line]} {
            set early 1
            continue
        }
        if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> kind]} {
            continue
        }
        if {$kind ne "" && [regexp {^\s*values\("\s*([-0-9.eE+]+)} $line -> value]} {
            lappend arcs [list $pin $related $type $early $kind $value]
            set kind ""
        }
    }
    close $channel
    return $arcs
}

proc read_area {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {![regexp {\n\s*area : ([0-9.]+);} $text -> area]} {
        error "no cell area in $path"
    }
    return $area
}

# Largest or smallest value of the arcs that match pin, type, early and kind patterns
proc pick {arcs function pin type early kinds} {
    set values {}
    foreach arc $arcs {
        lassign $arc arc_pin related arc_type arc_early kind value
        if {[string match $pin $arc_pin] && [string match $type $arc_type] && ($early eq "*" || $early == $arc_early) && $kind in $kinds} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        error "no arc of $pin, $type"
    }
    tcl::mathfunc::$function {*}$values
}

set delays {cell_rise cell_fall}
set checks {rise_constraint fall_constraint}
set rows {
    "``core_clk`` minimum period"
    "``core_clk`` insertion delay, earliest to latest"
    "``cfg_clk`` insertion delay, earliest to latest"
    "``pred_valid`` clock-to-output, early and late"
    "Latest clock-to-output of the prediction pins"
    "Largest setup time at the fetch pins"
    "Largest hold time at any input"
}
set columns {}
set areas {}
foreach corner $corners {
    set path [file join $::env(VIEWS_DIR) [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "ruff_btb"}]_$corner.lib]
    puts "Model figures: reading $path"
    set arcs [read_arcs $path]
    lappend columns [list \
        [format %.0f [pick $arcs max core_clk minimum_period * $checks]] \
        [format "%.0f to %.0f" [pick $arcs min core_clk min_clock_tree_path * cell_rise] [pick $arcs max core_clk max_clock_tree_path * cell_rise]] \
        [format "%.0f to %.0f" [pick $arcs min cfg_clk min_clock_tree_path * cell_rise] [pick $arcs max cfg_clk max_clock_tree_path * cell_rise]] \
        [format "%.0f, %.0f" [pick $arcs min pred_valid rising_edge 1 $delays] [pick $arcs max pred_valid rising_edge 0 $delays]] \
        [format %.0f [pick $arcs max pred_* rising_edge 0 $delays]] \
        [format %.0f [pick $arcs max fetch_* setup_rising * $checks]] \
        [format %.0f [pick $arcs max * hold_rising * $checks]]]
    lappend areas [read_area $path]
}

# Write the table, a column for each corner
set channel [open $output w]
puts $channel ".. list-table:: Timing model figures (ps), run ``$run``"
puts $channel "   :header-rows: 1"
puts $channel "   :widths: 46 18 18 18"
puts $channel ""
puts $channel "   * - Figure"
foreach corner $corners {
    puts $channel "     - [string toupper $corner]"
}
foreach name $rows index [lsearch -all $rows *] {
    puts $channel "   * - $name"
    foreach column $columns {
        puts $channel "     - [lindex $column $index]"
    }
}
puts $channel ""
puts $channel "The model's cell area is [join [lsort -unique [lmap area $areas {format %.0f $area}]] { and }] um2. The outline is in the abstract."
close $channel
puts "Model figures: wrote $output"
