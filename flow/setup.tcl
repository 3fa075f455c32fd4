# Ruff-BTB layout setup

set platform $::env(PLATFORM_DIR)
set srams {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32}

# Read the slow corner for repair and the fast one for hold, every threshold flavour
define_corners ss ff
foreach vt {RVT LVT SLVT} {
    foreach corner {ss ff} {
        set tag [string toupper $corner]
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
    }
}

# Read the SRAMs' typical views into both corners
foreach sram $srams {
    read_liberty -corner ss $platform/lib/NLDM/$sram.lib
    read_liberty -corner ff $platform/lib/NLDM/$sram.lib
}

# Load the design, as a netlist or as the database of the stage before
if {[file extension $::env(DESIGN_INPUT)] eq ".odb"} {
    read_db $::env(DESIGN_INPUT)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach sram $srams {
        read_lef $platform/lef/$sram.lef
    }
    read_verilog $::env(NETLIST)
    link_design ruff_btb
}

read_sdc $::env(SDC_FILE)

# Wire values, with the top mesh given resistance for the grid analysis
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Keep repair to cells that scan replacement and the router accept
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# Route signals on M2 to M7 once tracks exist
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
