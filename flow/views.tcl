# Ruff-BTB hand-off views

set platform $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)

# Load the corners of the flow for the abstract, and one corner alone for a timing model.
# With several loaded, every model would take the slow corner's clock-to-output.
set corners [expr {$view eq "abstract" ? {ss ff} : [list $view]}]
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
    }

    # Read the SRAMs' typical views, the only ones the kit has
    foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
        read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    }
}

puts "Views: reading $::env(DESIGN_INPUT) at [string toupper $corners]"
read_db $::env(DESIGN_INPUT)

# Time the routed design with its tree and extracted wires
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {$view eq "abstract"} {
    puts "Views: abstract LEF"
    write_abstract_lef -bloat_occupied_layers $views_dir/ruff_btb.lef

    puts "Views: functional constraints"
    write_sdc -digits 4 $views_dir/ruff_btb.sdc
    exit
}

puts "Views: [string toupper $view] timing model"
write_timing_model -library_name ruff_btb_$view -cell_name ruff_btb $views_dir/ruff_btb_$view.lib
puts "Views: wrote $views_dir/ruff_btb_$view.lib"
