# Ruff-BTB timing model check

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set side $::env(SIDE)
set check_dir $::env(CHECK_DIR)
set notes_dir [expr {[info exists ::env(NOTES_DIR)] ? $::env(NOTES_DIR) : $check_dir}]
file mkdir $check_dir $notes_dir

# Read the kit's cells at this corner alone, and the SRAMs' typical views
define_corners $corner
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
}

# Load the routed design with its parasitics, or the model in a wrapper that passes every port through
if {$side eq "flat"} {
    puts "Model check: flat routed design at $tag"
    read_db $::env(DESIGN_INPUT)
    read_spef -corner $corner $::env(SPEF)
} else {
    puts "Model check: [file tail $::env(MODEL)] at $tag"
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(ABSTRACT)
    read_liberty -corner $corner $::env(MODEL)

    # Write the wrapper from the abstract's pins, one bus a port
    set directions {}
    set bits {}
    foreach mterm [[[ord::get_db] findMaster ruff_btb] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            set bus $name
            set bit ""
        }
        dict set directions $bus [string tolower [$mterm getIoType]]
        dict lappend bits $bus $bit
    }
    set wrapper [open $check_dir/ruff_btb_wrapper.v w]
    puts $wrapper "module ruff_btb_wrapper ([join [dict keys $directions] {, }]);"
    dict for {bus direction} $directions {
        set indices [dict get $bits $bus]
        set range [expr {[lindex $indices 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
        puts $wrapper "  $direction $range$bus;"
    }
    puts $wrapper "  ruff_btb u_block ([join [lmap bus [dict keys $directions] {string cat . $bus ( $bus )}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $check_dir/ruff_btb_wrapper.v
    link_design ruff_btb_wrapper
}

# Clocks, the sign-off configuration's port driver and load, and ports timed from the clock edge
# The grade's core_clk period in ps, from the build (CORE_PERIOD_PS); the 900 MHz grade's 1111 by default
set period [expr {[info exists ::env(CORE_PERIOD_PS)] ? double($::env(CORE_PERIOD_PS)) : 1111.0}]
puts "Model check: core_clk timed at [format %.0f $period] ps"
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.97 [all_outputs]
set_case_analysis 0 [get_ports scan_en]
set core_inputs [get_ports {fetch_* evict_valid* evict_entry* icm_* llc_req_credit llc_rsp_valid llc_rsp_data*}]
set_input_delay 0 -clock core_clk $core_inputs
set_output_delay 0 -clock core_clk [get_ports {pred_* evict_ready llc_req_valid llc_req_write llc_req_addr* llc_req_data* llc_rsp_credit}]

# Derate cells and wires by 5% and the SRAMs by 10%, as sign-off does. The model's delay arcs are written
# without the derate, while its setup and hold arcs hold it already, so the wrapper derates the instance
# by 5% as the integration notes ask of the chip.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$side eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
}

# Worst path of one kind, as {slack arrival startpoint endpoint}
proc worst {args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
    if {$path eq ""} {
        error "no path for $args"
    }
    list [get_property $path slack] [get_property $path arrival] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Earliest and latest clock arrival at the block's register and macro clock pins, from the latency report.
# The model's clock tree arcs carry no derate, as a tree builder at the top wants them, so neither side is
# derated here.
proc insertion {clock} {
    unset_timing_derate
    with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 2}
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> earliest latest]} {
        error "no latency in the report of $clock:\n$text"
    }
    list $earliest $latest
}

# Take the pins from the flat run, so that both sides measure the same ones
set flat_file $check_dir/flat_$corner.tcl
if {$side eq "flat"} {
    set setup_pin [lindex [worst -from [get_ports fetch_addr*] -path_delay max] 2]
    set hold_pin [lindex [worst -from $core_inputs -path_delay min] 2]
} else {
    source $flat_file
    set setup_pin [dict get $flat setup_pin]
    set hold_pin [dict get $flat hold_pin]
}

# Measure clock-to-output, and setup and hold times at the pins from their slack, with the input at the
# clock edge and the uncertainty taken back out
lassign [worst -to [get_ports pred_valid] -path_delay max] slack late_arrival
lassign [worst -to [get_ports pred_valid] -path_delay min] slack early_arrival
lassign [worst -from [get_ports $setup_pin] -path_delay max] setup_slack
lassign [worst -from [get_ports $hold_pin] -path_delay min] hold_slack
set figures [dict create \
    "pred_valid clock-to-output, late" $late_arrival \
    "pred_valid clock-to-output, early" $early_arrival \
    "Setup time at $setup_pin" [expr {$period - 35.0 - $setup_slack}] \
    "Hold time at $hold_pin" [expr {-$hold_slack - 10.0}]]
foreach clock {core_clk cfg_clk} {
    lassign [insertion $clock] earliest latest
    dict set figures "$clock insertion delay, earliest" $earliest
    dict set figures "$clock insertion delay, latest" $latest
}

if {$side eq "flat"} {
    set channel [open $flat_file w]
    puts $channel [list set flat [dict create setup_pin $setup_pin hold_pin $hold_pin figures $figures]]
    close $channel
    dict for {name value} $figures {
        puts [format "Model check: %-44s %8.1f ps" $name $value]
    }
    exit
}

# Compare with the flat design, within 5 ps or 2% of the flat figure, whichever is larger. 5 ps is half
# the hold uncertainty that the chip keeps at these ports, and 2% of the longest arrival is well inside
# the 5% derate. The known faults of a model (a driving cell counted in, a missing instance derate,
# another corner's clock-to-output) each move a figure by twice its bound or more.
set failures 0
set rows {}
puts [format "Model check: %-44s %8s %8s %8s %8s" figure flat model diff bound]
dict for {name value} $figures {
    set flat_value [dict get $flat figures $name]
    set difference [expr {$value - $flat_value}]
    set bound [expr {max(5.0, 0.02 * abs($flat_value))}]
    set verdict [expr {abs($difference) <= $bound ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "Model check: %-44s %8.1f %8.1f %+8.1f %8.1f  %s" $name $flat_value $value $difference $bound $verdict]
    lappend rows [list $name $flat_value $value $difference $bound $verdict]
}

# Write the comparison in reStructuredText for the integration notes
set run [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : "unnamed"}]
# A faster grade's tables carry its suffix, such as model_check_ss_1g, beside the 900 MHz grade's
set suffix [expr {[info exists ::env(NOTES_SUFFIX)] ? $::env(NOTES_SUFFIX) : ""}]
set channel [open $notes_dir/model_check_$corner$suffix.rst w]
puts $channel ".. list-table:: Timing model against the flat design at $tag (ps), ``core_clk`` at [format %.0f $period] ps, run ``$run``"
puts $channel "   :header-rows: 1"
puts $channel "   :widths: 40 15 15 15 15"
puts $channel ""
puts $channel "   * - Figure\n     - Flat\n     - Model\n     - Difference\n     - Bound"
foreach row $rows {
    lassign $row name flat_value value difference bound
    regsub -all {([a-z][a-z0-9_]*\[[0-9]+\]|[a-z]+_[a-z_]+)} $name {``\1``} name
    puts $channel "   * - $name"
    puts $channel [format "     - %.1f\n     - %.1f\n     - %+.1f\n     - %.1f" $flat_value $value $difference $bound]
}
close $channel
puts "Model check: table written to $notes_dir/model_check_$corner$suffix.rst"

if {$failures} {
    puts "Model check: $failures figures at $tag outside their bound"
    exit 1
}
puts "Model check: every figure at $tag within its bound"
