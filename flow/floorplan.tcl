# Ruff-BTB floorplan

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Size the core in whole sites and rows
set core_width [expr {round(403.0 / $site_width) * $site_width}]
set core_height [expr {round(183.0 / $row_height) * $row_height}]

# Find the south margin, in whole rows, that puts the bank columns' pins on M4 tracks
set column_height [expr {([[[ord::get_db] findMaster fakeram_256x128] getHeight] + [[[ord::get_db] findMaster fakeram_256x64] getHeight]) / double($dbu)}]
set m4_pitch [[$tech findLayer M4] getPitch]
set margin_rows 4
while {round(($margin_rows * $row_height + $core_height - $column_height) * $dbu) % $m4_pitch != 0} {
    incr margin_rows
}
set margin_y [expr {$margin_rows * $row_height}]
set margin_x [expr {20 * $site_width}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "Floorplan: core %.3f x %.3f um, margins %.3f and %.3f um" $core_width $core_height $margin_x $margin_y]

source [file join [file dirname [info script]] macros.tcl]

# Keep the routing channel between the bank array and the south strip clear of placed logic
set strip_height 35.0
create_blockage -region [list $core_llx [expr {$core_lly + $strip_height}] $core_urx $column_south] -soft

# Cut rows 2 um around the macros and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] power.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Fence a unit's cells into a box for global placement, by instance name
proc fence {name box patterns} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts [format "Fence %s: %d cells in %.2f %.2f %.2f %.2f" $name $count {*}$box]
}

# Keep each bank pair's logic in the channel that its macros' pins face. Left free, the placer draws
# the return registers and part of the lookup OR towards the centre of the array, and their wires
# then cross the macros on M6, the one horizontal layer there.
for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {$core_llx + $pair * $pair_width + $column_width}]
    fence bank_channel_$pair [list $west $column_south [expr {$west + $bank_channel}] $core_ury] \
        [list u_bank_[expr {2 * $pair}].* u_bank_[expr {2 * $pair + 1}].*]
}

# Keep the lookup return and prediction registers in the strip, under the two middle bank channels, so
# that the returns of banks 2 to 5 come straight down into it
set lookup_west [expr {$core_llx + $pair_width + $column_width}]
set lookup_east [expr {$lookup_west + $pair_width + $bank_channel}]
fence lookup_strip [list $lookup_west $core_lly $lookup_east [expr {$core_lly + $strip_height}]] u_lookup.*

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
