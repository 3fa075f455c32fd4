# Ruff-BTB floorplan

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Size the core in whole sites and rows
set core_width [expr {round(375.0 / $site_width) * $site_width}]
set core_height [expr {round(171.0 / $row_height) * $row_height}]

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

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
