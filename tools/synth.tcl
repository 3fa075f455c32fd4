# Ruff-BTB synthesis

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the slow corner of every threshold flavour, then the SRAMs
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$sram.lib
    read_lef $platform/lef/$sram.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Bar cells that scan cannot replace, and the platform's crowded sizes
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Keep every register of the RTL, as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep units apart in names, for counts by unit
set_keep_hierarchy -all -across

# Override parameters for trial runs, such as SYNTH_PARAMETERS="INSTALL_WIDTH=2"
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $setting
        puts "Parameter override: $setting"
    }
}

read_rtl -top ruff_btb {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the inner stages, which guide the equivalence check
synthesize -effort medium -stages $out/stages

write_netlist -flat -paths $out/ruff_btb.v
report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
