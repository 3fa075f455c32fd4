# Ruff-BTB layout picture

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

# Draw macros and cells without wires or the grid. Below about 1,600 pixels across, the viewer
# leaves out cells narrower than a pixel, so the picture keeps that width.
set width 1600
puts "Writing $::env(IMAGE)"
file delete $::env(IMAGE)
gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $width $::env(IMAGE)
} false

if {![file exists $::env(IMAGE)]} {
    puts "Picture not written"
    exit 1
}
