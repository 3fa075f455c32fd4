# Ruff-BTB scan links against the clock tree

set database $::env(DESIGN_INPUT)
set out_dir $::env(SCAN_LINKS_DIR)
set platform $::env(PLATFORM_DIR)
set chains 9
set cfg_chain 8

# Read the fast corner only, every threshold flavour, and the SRAM views
define_corners ff
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt FF]
    }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# Read the parasitics ahead of the constraints, so that the port delays refer to the routed tree's mean arrival
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    puts "Reading $::env(SPEF)"
    read_spef $::env(SPEF)
    set basis "extracted parasitics ($::env(SPEF))"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set basis "placement parasitics"
}

set ::clock_tree_built 1
# The grade's layout constraints, from the build
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Cells and loads that a scan net reaches through buffers and inverters
proc scan_loads {net cells} {
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $cells]
        }
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $cells]
        } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [concat $cells [list $inst]]]
        }
    }
    return $found
}

proc hold_cells {cells} {
    lmap cell $cells {
        if {![regexp {^(hold|eco_hold_)} [$cell getName]]} {
            continue
        }
        $cell getName
    }
}

# Walk each chain from its scan input to its scan output
set links {}
set edges {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set launch ""
    set position 0
    set seen [dict create]
    while 1 {
        set loads [scan_loads $net {}]
        if {[llength $loads] != 1} {
            error "chain $chain: [llength $loads] scan loads after $position flops"
        }
        lassign [lindex $loads 0] kind object cells
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                error "chain $chain: ends in $object"
            }
            lappend edges [list $chain out [llength $cells] [hold_cells $cells]]
            break
        }
        if {[dict exists $seen $object]} {
            error "chain $chain: returns to [$object getName]"
        }
        dict set seen $object 1
        if {$launch eq ""} {
            lappend edges [list $chain in [llength $cells] [hold_cells $cells]]
        } else {
            lappend links [list $chain $position $launch $object [lmap cell $cells {$cell getName}] [hold_cells $cells]]
        }
        set launch $object
        incr position
        set net [[$object findITerm QN] getNet]
    }
    puts [format "chain %d: %5d flops walked" $chain $position]
}
puts "Walked [llength $links] links"

# Clock path above a net: its nets up to the port, the nearest clock gate, and the port
proc clock_path {net} {
    global clock_paths clock_drivers
    set name [$net getName]
    if {[info exists clock_paths($name)]} {
        return $clock_paths($name)
    }
    foreach bterm [$net getBTerms] {
        set clock_drivers($name) [list port [$bterm getName]]
        return [set clock_paths($name) [list [list $name] "" [$bterm getName]]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "clock net $name has neither a driver nor a port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set input CLK
    } elseif {[regexp {^(BUF|CKBUF|INV|CKINV)} $master]} {
        set input A
    } else {
        error "clock net $name is driven by [$inst getName] ($master)"
    }
    set clock_drivers($name) [list pin "[$inst getName]/[[$driver getMTerm] getName]"]
    lassign [clock_path [[$inst findITerm $input] getNet]] nets gate port
    if {$input eq "CLK"} {
        set gate [$inst getName]
    }
    return [set clock_paths($name) [list [concat [list $name] $nets] $gate $port]]
}

# Trace the clock of every scan flop
set flop_leaf [dict create]
foreach link $links {
    foreach flop [lrange $link 2 3] {
        if {[dict exists $flop_leaf $flop]} {
            continue
        }
        set net [[$flop findITerm CLK] getNet]
        if {$net eq "NULL"} {
            error "scan flop [$flop getName] has no clock net"
        }
        dict set flop_leaf $flop [$net getName]
        clock_path $net
    }
}
puts "Traced [dict size $flop_leaf] clock pins to [array size clock_paths] clock nets"

proc flop_clock {flop} {
    global flop_leaf clock_paths
    set leaf [dict get $flop_leaf $flop]
    return [concat [list $leaf] [lrange $clock_paths($leaf) 1 2]]
}

# Kind of a link, from its two clock paths
proc link_kind {chain launch capture} {
    global cfg_chain
    if {$chain == $cfg_chain} {
        return "cfg_clk chain"
    }
    lassign [flop_clock $launch] launch_leaf launch_gate
    lassign [flop_clock $capture] capture_leaf capture_gate
    if {$launch_leaf eq $capture_leaf} {
        return "same leaf"
    }
    if {$launch_gate ne "" && $capture_gate ne ""} {
        return [expr {$launch_gate eq $capture_gate ? "one gate, other leaves" : "different gates"}]
    }
    if {$launch_gate ne ""} {
        return "gated to ungated"
    }
    if {$capture_gate ne ""} {
        return "ungated to gated"
    }
    return "ungated, other leaves"
}

# Driver pin of the last clock net that two clock paths share
proc common_point {launch capture} {
    global clock_paths clock_drivers
    set capture_nets [lindex $clock_paths([lindex [flop_clock $capture] 0]) 0]
    foreach net [lindex $clock_paths([lindex [flop_clock $launch] 0]) 0] {
        if {$net in $capture_nets} {
            return $clock_drivers($net)
        }
    }
    error "no common clock net above [$launch getName] and [$capture getName]"
}

proc timed {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no timing for $what ($value)"
    }
    return $value
}

# Take the hold slack at each scan input, with derates, CRPR and uncertainty, and the delay of its hold cells
set count 0
set records {}
foreach link $links {
    lassign $link chain position launch capture cells holds
    set pin_name "[$capture getName]/SI"
    set slack [timed [get_property [get_pins $pin_name] slack_min] "hold slack at $pin_name"]
    set hold_delay 0.0
    if {[llength $holds]} {
        set path [lindex [find_timing_paths -path_delay min -to [get_pins $pin_name]] 0]
        if {$path eq "" || abs([get_property $path slack] - $slack) > 0.01} {
            error "no hold path to $pin_name that matches its slack of $slack"
        }
        set previous ""
        set found 0
        foreach point [get_property $path points] {
            set point_pin [get_full_name [get_property $point pin]]
            set arrival [timed [get_property $point arrival] "arrival at $point_pin"]
            set point_inst [string range $point_pin 0 [string last / $point_pin]-1]
            if {$point_inst in $holds && [string match */Y $point_pin]} {
                set hold_delay [expr {$hold_delay + $arrival - $previous}]
                incr found
            }
            set previous $arrival
        }
        if {$found != [llength $holds]} {
            error "hold path to $pin_name passes $found of its [llength $holds] hold cells"
        }
    }
    set kind [link_kind $chain $launch $capture]
    set common [common_point $launch $capture]
    lappend records [list $chain $position [$launch getName] [$capture getName] $kind [llength $holds] $slack \
        [expr {$slack - $hold_delay}] $common]
    if {[incr count] % 5000 == 0} {
        puts "Timed $count of [llength $links] scan inputs"
    }
}
puts "Timed $count scan inputs"

proc pin_arrival {pin property} {
    timed [get_property [get_pins $pin] $property] "$property at $pin"
}

# Read early and late clock arrival with derates at the clock pins and at each common point
set clock_pins [dict create]
foreach flop [dict keys $flop_leaf] {
    dict set clock_pins "[$flop getName]/CLK" 1
}
set common_pins [dict create]
foreach record $records {
    lassign [lindex $record 8] kind pin
    if {$kind eq "pin"} {
        dict set common_pins $pin 1
    }
}
set derated [dict create]
foreach pin [concat [dict keys $clock_pins] [dict keys $common_pins]] {
    dict set derated $pin [list [pin_arrival $pin arrival_min_rise] [pin_arrival $pin arrival_max_rise]]
}

# Read nominal clock arrival once the derates are gone
unset_timing_derate
set nominal [dict create]
set gaps {}
foreach pin [concat [dict keys $clock_pins] [dict keys $common_pins]] {
    set late [pin_arrival $pin arrival_max_rise]
    set early [pin_arrival $pin arrival_min_rise]
    dict set nominal $pin [list $early $late]
    lappend gaps [expr {$late - $early}]
}
puts [format "Nominal clock arrival read at %d pins, late less early %.2f ps on average, up to %.2f ps" [dict size $nominal] \
    [tcl::mathop::/ [tcl::mathop::+ 0.0 {*}$gaps] [llength $gaps]] [tcl::mathfunc::max {*}$gaps]]

# Clock arrival of a pin; a common point at the clock port itself is the time origin
proc arrival_at {table pin side} {
    if {$pin eq ""} {
        return 0.0
    }
    lindex [dict get $table $pin] [expr {$side eq "late"}]
}

# Join timing and arrival for every link
set rows {}
set skew_gaps {}
foreach record $records {
    lassign $record chain position launch capture kind holds slack without common
    set launch_arrival [arrival_at $nominal $launch/CLK late]
    set capture_arrival [arrival_at $nominal $capture/CLK late]
    set skew [expr {$capture_arrival - $launch_arrival}]
    set early_skew [expr {[arrival_at $nominal $capture/CLK early] - [arrival_at $nominal $launch/CLK early]}]
    lappend skew_gaps [expr {abs($skew - $early_skew)}]

    # Loss to derates and to early and late loads below the point where the two clock paths part
    set common_pin [expr {[lindex $common 0] eq "pin" ? [lindex $common 1] : ""}]
    set loss [expr {([arrival_at $derated $capture/CLK late] - [arrival_at $derated $common_pin late]) -
        ([arrival_at $derated $launch/CLK early] - [arrival_at $derated $common_pin early]) - $skew}]
    lappend rows [list $chain $position $launch $capture $kind $holds $slack $without $launch_arrival $capture_arrival $skew $loss]
}
puts [format "Capture minus launch from early and from late nominal arrival: %.2f ps apart on average, up to %.2f ps" \
    [tcl::mathop::/ [tcl::mathop::+ 0.0 {*}$skew_gaps] [llength $skew_gaps]] [tcl::mathfunc::max {*}$skew_gaps]]

# Statistics of a list of numbers
proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} {
        return 0.0
    }
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc smallest {values} {
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0.0}
}

proc largest {values} {
    expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0}
}

# Collect the report in lines, printed and written at the end
set report {}
proc line {args} {
    global report
    lappend report [join $args ""]
}

line "Generated by scripts/scan_links.tcl from $database"
line "Hold at FF with $basis, derates, CRPR and hold uncertainty; clock arrival nominal at FF"
# Early and late nominal arrival differ because the kit gives clock pins a capacitance range, which the early
# and late loads take apart, so they are reported rather than assumed equal.
line [format "Nominal clock arrival, late less early: mean %.2f ps, max %.2f ps; capture minus launch, late against early: mean %.2f ps, max %.2f ps" \
    [mean $gaps] [largest $gaps] [mean $skew_gaps] [largest $skew_gaps]]
line "Arrivals and skews below are the late nominal arrival"
line ""

# Table by kind of link
set kinds {"same leaf" "one gate, other leaves" "different gates" "gated to ungated" "ungated to gated" \
    "ungated, other leaves" "cfg_clk chain"}
set header [format "%-24s %6s %6s %6s %8s %8s %8s %8s %8s %9s %6s" kind links w/hold holds "skew" "min" "max" \
    "slk min" "slk avg" "w/o avg" "w/o<0"]
line "Scan links by kind (skew is capture minus launch nominal clock arrival, ps; slack at the scan input, ps;"
line "w/o is the slack less the delay of the link's hold cells)"
line $header
line [string repeat - [string length $header]]
proc kind_line {label subset} {
    set holds [lmap row $subset {lindex $row 5}]
    set skews [lmap row $subset {lindex $row 10}]
    set slacks [lmap row $subset {lindex $row 6}]
    set withouts [lmap row $subset {lindex $row 7}]
    set carrying [llength [lsearch -all -inline -not -exact $holds 0]]
    set negative [llength [lmap value $withouts {if {$value >= 0} continue; set value}]]
    format "%-24s %6d %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f %9.1f %6d" $label [llength $subset] $carrying \
        [tcl::mathop::+ 0 {*}$holds] [mean $skews] [smallest $skews] [largest $skews] [smallest $slacks] \
        [mean $slacks] [mean $withouts] $negative
}
foreach kind $kinds {
    line [kind_line $kind [lmap row $rows {if {[lindex $row 4] ne $kind} continue; set row}]]
}
line [string repeat - [string length $header]]
line [kind_line "all links" $rows]
line ""

# Split the links between leaves by the sign of their skew
set header [format "%-24s %-16s %6s %6s %6s %8s %8s" kind capture links w/hold holds "skew" "loss"]
line "Links between leaves, by whether the capture clock arrives later (loss: derates and early/late loads"
line "below the point where the two clock paths part, ps)"
line $header
line [string repeat - [string length $header]]
foreach kind [lrange $kinds 1 end] {
    foreach side {later "same or earlier"} {
        set subset [lmap row $rows {
            if {[lindex $row 4] ne $kind || ([lindex $row 10] > 0) != ($side eq "later")} continue
            set row
        }]
        set holds [lmap row $subset {lindex $row 5}]
        line [format "%-24s %-16s %6d %6d %6d %8.1f %8.1f" $kind $side [llength $subset] \
            [llength [lsearch -all -inline -not -exact $holds 0]] [tcl::mathop::+ 0 {*}$holds] \
            [mean [lmap row $subset {lindex $row 10}]] [mean [lmap row $subset {lindex $row 11}]]]
    }
}
line ""

# Split the links that carry hold cells by their slack without them
set header [format "%-24s %-12s %6s %6s" links "w/o slack" links holds]
line "Links that carry hold cells, by the slack estimated without them (ps)"
line $header
line [string repeat - [string length $header]]
proc side_of {row} {
    if {[lindex $row 4] eq "same leaf"} {
        return "same leaf"
    }
    expr {[lindex $row 10] > 0 ? "capture later" : "same or earlier"}
}

proc band_of {without} {
    expr {$without < 0 ? "under 0" : $without < 10 ? "0 to 10" : "10 and over"}
}

foreach side {"same leaf" "capture later" "same or earlier"} {
    foreach band {"under 0" "0 to 10" "10 and over"} {
        set subset [lmap row $rows {
            if {![lindex $row 5] || [lindex $row 4] eq "cfg_clk chain"} continue
            if {[side_of $row] ne $side || [band_of [lindex $row 7]] ne $band} continue
            set row
        }]
        line [format "%-24s %-12s %6d %6d" $side $band [llength $subset] [tcl::mathop::+ 0 {*}[lmap row $subset {lindex $row 5}]]]
    }
}
line ""

# Bin the links between groups by skew, 4 ps to a bin
set crossing_kinds {"different gates" "gated to ungated" "ungated to gated"}
set crossings [lmap row $rows {if {[lindex $row 4] ni $crossing_kinds} continue; set row}]
set bins [dict create]
foreach row $crossings {
    dict lappend bins [expr {4 * int(floor([lindex $row 10] / 4.0))}] $row
}
set header [format "%-14s %6s %6s %6s %9s %8s %8s" "skew (ps)" links w/hold holds "per link" "w/o avg" "loss"]
line "Links between clock groups (different gates, gated and ungated) by skew"
line $header
line [string repeat - [string length $header]]
foreach low [lsort -integer [dict keys $bins]] {
    set subset [dict get $bins $low]
    set holds [lmap row $subset {lindex $row 5}]
    set total [tcl::mathop::+ 0 {*}$holds]
    line [format "%-14s %6d %6d %6d %9.2f %8.1f %8.1f" "$low to [expr {$low + 4}]" [llength $subset] \
        [llength [lsearch -all -inline -not -exact $holds 0]] $total [expr {double($total) / [llength $subset]}] \
        [mean [lmap row $subset {lindex $row 7}]] [mean [lmap row $subset {lindex $row 11}]]]
}
set late_bare [lmap row $crossings {if {[lindex $row 10] <= 5 || [lindex $row 5]} continue; lindex $row 6}]
set early_held [lmap row $crossings {if {[lindex $row 10] >= -5 || ![lindex $row 5]} continue; lindex $row 5}]
line [format "Links between groups with capture more than 5 ps later and no hold cell: %d (slack min %.1f ps)" \
    [llength $late_bare] [smallest $late_bare]]
line [format "Links between groups with capture more than 5 ps earlier and hold cells: %d, with %d hold cells" \
    [llength $early_held] [tcl::mathop::+ 0 {*}$early_held]]
line ""

# Count the hold cells on every part of the chains
set link_holds 0
set eco_holds 0
set shared_holds 0
foreach link $links {
    set upstream 0
    foreach name [lindex $link 4] {
        if {$name in [lindex $link 5]} {
            incr link_holds
            incr upstream
            if {[string match eco_hold_* $name]} {
                incr eco_holds
            }
        }
        set loads [lmap load [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set load
        }]
        if {[llength $loads] > 1} {
            incr shared_holds $upstream
            set upstream 0
        }
    }
}
set port_holds [dict create in 0 out 0]
foreach edge $edges {
    dict incr port_holds [lindex $edge 1] [llength [lindex $edge 3]]
}
line "Links: [llength $links] between [expr {[llength $links] + $chains}] scan flops in $chains chains"
line "Hold cells on links: $link_holds ($eco_holds of them named eco_hold_, $shared_holds at or ahead of a link cell that also drives functional logic)"
line "Hold cells from scan_in to the first flop: [dict get $port_holds in]; from the last flop to scan_out: [dict get $port_holds out]"
line ""

# Group the core_clk flops by their nearest clock gate
set gate_flops [dict create]
set ungated {}
set leaf_flops [dict create]
foreach flop [dict keys $flop_leaf] {
    lassign [flop_clock $flop] leaf gate port
    dict lappend leaf_flops "$port $leaf" $flop
    if {$port ne "core_clk"} {
        continue
    }
    set arrival [arrival_at $nominal [$flop getName]/CLK late]
    if {$gate eq ""} {
        lappend ungated $arrival
    } else {
        dict lappend gate_flops $gate $arrival
    }
}
set gates {}
set gate_ports [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set port [lindex [clock_path [[$inst findITerm CLK] getNet]] 2]
        dict incr gate_ports $port
        if {$port eq "core_clk"} {
            lappend gates [$inst getName]
        }
    }
}
set counts [lmap gate $gates {expr {[dict exists $gate_flops $gate] ? [llength [dict get $gate_flops $gate]] : 0}}]
set gated [tcl::mathop::+ 0 {*}$counts]
set gate_means [lmap gate [dict keys $gate_flops] {mean [dict get $gate_flops $gate]}]
set ungated_mean [mean $ungated]
set gates_below [llength [lmap value $gate_means {if {$value >= $ungated_mean} continue; set value}]]
line "Clock gates: [join [lmap {port count} $gate_ports {string cat "$count on $port"}] ", "]"
line [format "core_clk gates: %d, scan flops behind each: min %d, median %.0f, max %d" [llength $gates] \
    [smallest $counts] [median $counts] [largest $counts]]
line [format "core_clk scan flops: %d gated, %d ungated" $gated [llength $ungated]]
line [format "Mean nominal arrival per gate: %.1f to %.1f ps (spread %.1f ps), median %.1f ps" [smallest $gate_means] \
    [largest $gate_means] [expr {[largest $gate_means] - [smallest $gate_means]}] [median $gate_means]]
line [format "Ungated flops: mean %.1f ps, min %.1f, max %.1f; their mean sits %.0f%% of the way up the gates' range, above %d of %d gate means" \
    $ungated_mean [smallest $ungated] [largest $ungated] \
    [expr {100.0 * ($ungated_mean - [smallest $gate_means]) / ([largest $gate_means] - [smallest $gate_means])}] $gates_below \
    [llength $gate_means]]

# Leaf nets of each clock
foreach port {core_clk cfg_clk} {
    set sizes [lmap {key flops} $leaf_flops {
        if {[lindex $key 0] ne $port} continue
        llength $flops
    }]
    line [format "%s leaf nets with scan flops: %d, scan flops per leaf: min %d, median %.0f, max %d" $port [llength $sizes] \
        [smallest $sizes] [median $sizes] [largest $sizes]]
}
line ""

# Count the clock groups of each chain, with the ungated flops as one group
set header [format "%-6s %6s %7s %10s %10s %6s" chain flops groups crossings "least" holds]
line "Clock groups per chain (crossings: links between groups; least: groups less one)"
line $header
line [string repeat - [string length $header]]
set least_total 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set subset [lmap row $rows {if {[lindex $row 0] != $chain} continue; set row}]
    set groups [dict create]
    set crossings 0
    foreach row $subset {
        foreach flop [lrange $row 2 3] {
            dict set groups [lindex [flop_clock [$block findInst $flop]] 1] 1
        }
        if {[lindex $row 4] in {"different gates" "gated to ungated" "ungated to gated"}} {
            incr crossings
        }
    }
    set least [expr {[dict size $groups] - 1}]
    incr least_total $least
    line [format "%-6d %6d %7d %10d %10d %6d" $chain [expr {[llength $subset] + 1}] [dict size $groups] $crossings \
        $least [tcl::mathop::+ 0 {*}[lmap row $subset {lindex $row 5}]]]
}
line [format "%-6s %6s %7s %10s %10d" all "" "" "" $least_total]
line ""

# Mean arrival behind each core_clk gate
set header [format "%-48s %6s %8s %8s %8s" gate flops mean min max]
line "Nominal clock arrival behind each core_clk gate (ps)"
line $header
line [string repeat - [string length $header]]
foreach gate [lsort $gates] {
    if {![dict exists $gate_flops $gate]} {
        line [format "%-48s %6d" $gate 0]
        continue
    }
    set arrivals [dict get $gate_flops $gate]
    line [format "%-48s %6d %8.1f %8.1f %8.1f" $gate [llength $arrivals] [mean $arrivals] [smallest $arrivals] [largest $arrivals]]
}
line [format "%-48s %6d %8.1f %8.1f %8.1f" ungated [llength $ungated] $ungated_mean [smallest $ungated] [largest $ungated]]

# Print and write the report and the table of links
file mkdir $out_dir
set file [open [file join $out_dir scan_links.rpt] w]
foreach text $report {
    puts $text
    puts $file $text
}
close $file
set file [open [file join $out_dir scan_links.csv] w]
puts $file "# Generated by scripts/scan_links.tcl from $database"
puts $file "chain,position,launch,capture,kind,hold_cells,slack_ps,slack_without_ps,launch_arrival_ps,capture_arrival_ps"
foreach row $rows {
    lassign $row chain position launch capture kind holds slack without launch_arrival capture_arrival
    puts $file [format "%d,%d,%s,%s,%s,%d,%.2f,%.2f,%.2f,%.2f" $chain $position $launch $capture "\"$kind\"" $holds \
        $slack $without $launch_arrival $capture_arrival]
}
close $file
puts "Wrote [file join $out_dir scan_links.rpt] and scan_links.csv"
