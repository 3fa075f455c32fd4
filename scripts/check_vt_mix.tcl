# Ruff-BTB threshold mix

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

# SLVT limit of the specification in percent. SLVT_LIMIT lowers it to see the check fail.
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? double($::env(SLVT_LIMIT)) : 28.0}]

# Sort each master once by kind and flavour
set kind_of {}
set flavour_of {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        switch -- [$master getType] {
            CORE_SPACER {dict set kind_of $name fill}
            CORE_WELLTAP {dict set kind_of $name tap}
            default {dict set kind_of $name logic}
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            dict set flavour_of $name $flavour
        } else {
            dict set flavour_of $name other
        }
    }
}

# Count every placed instance that is not a macro
foreach kind {logic tap fill} {
    foreach flavour {R L SL other} {
        set count($kind,$flavour) 0
    }
}
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        incr unplaced
        continue
    }
    set name [$master getName]
    incr count([dict get $kind_of $name],[dict get $flavour_of $name])
}

# Print the flavours by kind of cell, then all together
proc row {label values} {
    lassign $values rvt lvt slvt other
    set total [expr {$rvt + $lvt + $slvt + $other}]
    set share [expr {100.0 * $slvt / max($total, 1)}]
    puts [format "%-7s %9d %9d %9d %7d %9d %7.1f%%" $label $rvt $lvt $slvt $other $total $share]
    return [list $slvt $total $share]
}
puts "Every placed instance except the $macros macros, fill and tap cells counted ($unplaced not placed)"
puts [format "%-7s %9s %9s %9s %7s %9s %8s" kind RVT LVT SLVT other total SLVT]
set sums {0 0 0 0}
foreach kind {logic tap fill} {
    set values [lmap flavour {R L SL other} {set count($kind,$flavour)}]
    set figures($kind) [row $kind $values]
    set sums [lmap sum $sums value $values {expr {$sum + $value}}]
}
set figures(all) [row all $sums]

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# Hold the share over all placed cells to the limit, and the share over logic cells alone too, since
# fill cells can make up most of the count
foreach {name basis label} {slvt_all all "of all %d placed cells, fill and taps counted" \
                            slvt_logic logic "of the %d logic cells, fill and taps not counted"} {
    lassign $figures($basis) slvt total share
    verdict $name [expr {$share <= $limit}] \
        [format "SLVT %d, %.1f%% %s, at most %.1f%%" $slvt $share [format $label $total] $limit]
}
verdict placed [expr {$unplaced == 0}] "$unplaced cells not placed"
verdict flavours [expr {[lindex $sums 3] == 0}] "[lindex $sums 3] cells of no known threshold flavour"

if {$failures} {
    puts "Threshold mix check: $failures failed"
    exit 1
}
puts "Threshold mix check: all passed"
