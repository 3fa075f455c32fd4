# Ruff-BTB ECO 1 netlist change

set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) setup.tcl]
source [file join $::env(FLOW_DIR) report.tcl]
set_propagated_clock [all_clocks]
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Time the start on its released parasitics
read_spef -corner ss $::env(START_SPEF)
read_spef -corner ff $::env(START_SPEF)
read_sdc $::env(SDC_FILE)
report_corners "ECO 1, start:" $stage_dir/eco1_start.rpt

# Note each start cell's master and place, and each signal net's pins
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        set placed_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        set pins_before([$net getName]) [net_pins $net]
    }
}
puts "ECO 1: [array size placed_before] start cells"

# Clear the fill, so that new cells can take free sites
remove_fillers

# Find the clock nets at the leaves of the ungated tree, and the scan enable nets at its leaves
proc trace_root {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return gated
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}
set clock_leaves {}
set scan_leaves {}
foreach net [$block getNets] {
    set flop_clocks 0
    set scan_enables 0
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            if {$pin eq "CLK"} {
                incr flop_clocks
            } elseif {$pin eq "SE"} {
                incr scan_enables
            }
        }
    }
    if {$flop_clocks && [trace_root $net] eq "core_clk"} {
        lappend clock_leaves [list $net {*}[driver_location $net]]
    }
    if {$scan_enables && [trace_root $net] eq "scan_en"} {
        lappend scan_leaves [list $net {*}[driver_location $net]]
    }
}
puts "ECO 1: [llength $clock_leaves] ungated clock leaf nets, [llength $scan_leaves] scan enable leaf nets"

proc nearest {leaves x y} {
    set best ""
    set best_distance ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        if {$leaf_x eq ""} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Read the patch that the changed points gave
source $::env(ECO_PATCH)
puts "ECO 1: [llength $eco_cells] cells to add, [llength $eco_roots] start pins to reconnect"

# Note the logic that drives nothing before the change, which the sweep below leaves alone
proc dead_logic {block} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [string match spare_* [$inst getName]]} {
            continue
        }
        set driving 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                    set driving 1
                }
            }
        }
        if {!$driving} {
            lappend dead $inst
        }
    }
    return $dead
}
foreach inst [dead_logic $block] {
    set dead_before([$inst getName]) 1
}
puts "ECO 1: [array size dead_before] start cells drive nothing before the change"

# Open the incremental global route, which follows every edit below
global_route -start_incremental

# Add the cells, with each new register as the scan flop of its size
set added {}
foreach cell $eco_cells {
    lassign $cell name master unit
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> size flavour]} {
        set master SDFHx${size}_ASAP7_75t_$flavour
    }
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO 1: cannot add $name ($master)"
    }
    dict set added $name $unit
}

# Resolve a patch net: a start leaf, a new register's output or a new net
proc resolve {key x y} {
    global block clock_leaves scan_leaves resolved
    if {[info exists resolved($key)]} {
        return $resolved($key)
    }
    lassign [split $key :] kind rest
    switch $kind {
        net {
            set net [odb::dbNet_create $block $rest]
        }
        reg - macro {
            set pin [lindex [split $rest /] end]
            set name [string range $rest 0 end-[expr {[string length $pin] + 1}]]
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco1_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin]
                $iterm connect $net
            }
        }
        gclk {
            set iterm [[$block findInst $rest] findITerm GCLK]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco1_[regsub -all {[^A-Za-z0-9_]} $rest _]_gclk]
                $net setSigType CLOCK
                $iterm connect $net
            }
        }
        port {
            # The clock and scan enable come from the leaf nearest to the pin
            if {$rest eq "core_clk"} {
                return [nearest $clock_leaves $x $y]
            }
            if {$rest eq "scan_en"} {
                return [nearest $scan_leaves $x $y]
            }
            set net [[$block findBTerm $rest] getNet]
        }
        default {
            error "ECO 1: cannot resolve $key"
        }
    }
    set resolved($key) $net
    return $net
}

# Place each new cell at the middle of the start cells that it reads from and writes to in its unit,
# and at its unit's middle where it touches none
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $added [$inst getName]]} {
        lassign [$inst getLocation] x y
        dict lappend unit_places $unit [list $x $y]
    }
}
proc middle {places} {
    set sum_x 0
    set sum_y 0
    foreach place $places {
        lassign $place x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
}
foreach {unit places} $unit_places {
    dict set unit_middle $unit [middle $places]
}
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}
set eco_pins [lmap pin $eco_pins {lreplace $pin 0 0 [escaped [lindex $pin 0]]}]
foreach pin $eco_pins {
    lassign $pin name pin_name key
    lassign [split $key :] kind rest
    if {$kind in {reg macro}} {
        set instance [escaped [string range $rest 0 [expr {[string last / $rest] - 1}]]]
        if {![dict exists $added $instance] && [string match "[dict get $added $name].*" $instance]} {
            dict lappend touching $name [[$block findInst $instance] getLocation]
        }
    }
}
foreach root $eco_roots {
    lassign $root instance pin_name key
    if {[string match net:* $key]} {
        dict lappend root_places $key [[$block findInst $instance] getLocation]
    }
}
foreach pin $eco_pins {
    lassign $pin name pin_name key
    if {[dict exists $root_places $key]} {
        foreach place [dict get $root_places $key] {
            dict lappend touching $name $place
        }
    }
}
foreach {name unit} $added {
    if {[dict exists $touching $name]} {
        dict set place $name [middle [dict get $touching $name]]
    } else {
        dict set place $name [dict get $unit_middle $unit]
    }
}

# Pull cells that touch only new cells toward their neighbours
foreach pin $eco_pins {
    lassign $pin name pin_name key
    dict lappend net_cells $key $name
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach {name unit} $added {
        if {[dict exists $touching $name]} {
            continue
        }
        set places {}
        foreach pin $eco_pins {
            lassign $pin cell pin_name key
            if {$cell ne $name || ![string match net:* $key]} {
                continue
            }
            foreach other [dict get $net_cells $key] {
                if {$other ne $name} {
                    lappend places [dict get $place $other]
                }
            }
        }
        if {[llength $places]} {
            dict set place $name [middle $places]
        }
    }
}
foreach {name unit} $added {
    lassign [dict get $place $name] x y
    set inst [$block findInst $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Connect the new cells
foreach pin $eco_pins {
    lassign $pin name pin_name key
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set net [resolve $key $x $y]
    if {$net eq ""} {
        error "ECO 1: no net for $name/$pin_name ($key)"
    }
    [$inst findITerm $pin_name] connect $net
}
foreach {name unit} $added {
    set inst [$block findInst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        [$inst findITerm SE] connect [nearest $scan_leaves $x $y]
    }
}

# Move the changed points of start cells to their new cones
set changed_points {}
foreach root $eco_roots {
    lassign $root instance pin_name key
    set iterm [[$block findInst $instance] findITerm $pin_name]
    lassign [[$block findInst $instance] getLocation] x y
    $iterm disconnect
    $iterm connect [resolve $key $x $y]
    lappend changed_points "$instance/$pin_name"
}
puts "ECO 1: [llength $changed_points] start pins moved to new cones"

# Remove the logic left driving nothing, and its nets, until none is left
set removed {}
while 1 {
    set dead {}
    foreach inst [dead_logic $block] {
        if {![info exists dead_before([$inst getName])] && ![dict exists $added [$inst getName]]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    foreach inst $dead {
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
}
puts "ECO 1: [llength $removed] start cells removed as dead"
set channel [open $stage_dir/eco1_removed.txt w]
puts $channel "# Start cells that the change left driving nothing, removed: name and master"
foreach cell $removed {
    puts $channel [join $cell "\t"]
}
close $channel

# Add the spare cells: a cluster on each point of a grid over the logic area, outputs open, kept from
# every repair. Each spare has a tie cell of its own, since one tie for a whole cluster broke the slew
# limit on its 24 inputs. The kit has no two-input mux cell, so the cluster's mux is an AO22, whose
# select takes one of the cluster's inverters.
set spare_kinds {
    inverter_0 INVx2_ASAP7_75t_R
    inverter_1 INVx2_ASAP7_75t_R
    buffer_0 BUFx4_ASAP7_75t_R
    buffer_1 BUFx4_ASAP7_75t_R
    nand_0 NAND2x1_ASAP7_75t_R
    nand_1 NAND2x1_ASAP7_75t_R
    nor_0 NOR2x1_ASAP7_75t_R
    nor_1 NOR2x1_ASAP7_75t_R
    and_or AO21x1_ASAP7_75t_R
    or_and OA21x2_ASAP7_75t_R
    xor XOR2x1_ASAP7_75t_R
    mux AO22x1_ASAP7_75t_R
    flop_0 SDFHx1_ASAP7_75t_R
    flop_1 SDFHx1_ASAP7_75t_R
}
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set strip_top [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 1}]]
set pitch [expr {30 * $dbu}]

# Two rows along the south strip, below every macro
set spare_points {}
set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch)}]
set step [expr {([$core xMax] - [$core xMin]) / $columns}]
foreach fraction {0.25 0.75} {
    set y [expr {int([$core yMin] + $fraction * ($strip_top - [$core yMin]))}]
    for {set column 0} {$column < $columns} {incr column} {
        lappend spare_points [list [expr {int([$core xMin] + ($column + 0.5) * $step)}] $y]
    }
}

# A column in each channel between the macros above the strip, and along the east side
set edges [list [$core xMin]]
foreach box [lsort -integer -index 0 $macro_boxes] {
    lappend edges [lindex $box 0] [lindex $box 2]
}
lappend edges [$core xMax]
set rows [expr {int(([$core yMax] - $strip_top) / $pitch)}]
set row_step [expr {([$core yMax] - $strip_top) / $rows}]
foreach {left right} $edges {
    if {$right - $left < 8 * $dbu} {
        continue
    }
    set x [expr {int(($left + $right) / 2)}]
    for {set row 0} {$row < $rows} {incr row} {
        lappend spare_points [list $x [expr {int($strip_top + ($row + 0.5) * $row_step)}]]
    }
}
set spares {}
set spare_ties {}
set spare_nets {}
set cluster 0
foreach point $spare_points {
    lassign $point x y
    set members {}
    foreach {kind master} $spare_kinds {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$kind]
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_${kind}_tie]
        set low [odb::dbNet_create $block spare_${cluster}_${kind}_low]
        [$tie findITerm L] connect $low
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect $low
            }
        }
        lappend spares $inst
        lappend spare_ties $tie
        lappend spare_nets $low
        lappend members $inst $tie
    }
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr cluster
}
foreach inst [concat $spares $spare_ties] {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "ECO 1: [llength $spares] spare cells and their [llength $spare_ties] tie cells in $cluster clusters"

# Legalize the new cells alone, with every start cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
    if {[info exists placed_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Hang each new clock gate's flops on one buffer at their middle, so that they share one arrival
set gate_buffers 0
foreach {name unit} $added {
    set gate [$block findInst $name]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set buffer_name [string map {u_icg clock_buffer} [$gate getName]]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_R] $buffer_name]
    set branch [odb::dbNet_create $block ${buffer_name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $branch
    foreach sink $sinks {
        $sink disconnect
        $sink connect $branch
    }
    lassign [middle [lmap sink $sinks {[$sink getInst] getLocation}]] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set added [$buffer getName] $unit
    incr gate_buffers
}
puts "ECO 1: $gate_buffers clock buffers under the new clock gates"

# Stitch the new flops onto the end of the core_clk chain that ends nearest to them
proc chain_end {block port} {
    set tap [$block findBTerm $port]
    set net [$tap getNet]
    for {set hops 0} {$hops < 16} {incr hops} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                return [list $inst $net $tap]
            }
            set tap [$inst findITerm A]
            set net [$tap getNet]
        }
    }
    error "ECO 1: no flop at the end of $port"
}
set new_flops {}
foreach {name unit} $added {
    set inst [$block findInst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}
lassign [middle [lmap inst $new_flops {$inst getLocation}]] flops_x flops_y
set chain_chosen ""
foreach line [split [read [open $::env(SCAN_TABLE)]] \n] {
    if {[regexp {^([0-9]+) ([0-9]+) } $line -> chain length] && $length > 1000} {
        lassign [chain_end $block scan_out\[$chain\]] last net tap
        lassign [$last getLocation] x y
        set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
        if {$chain_chosen eq "" || $distance < $chain_distance} {
            lassign [list $chain $distance $last $net $tap] chain_chosen chain_distance chain_last chain_net chain_tap
        }
    }
}
# Order the new flops: the ungated ones far from the chain's scan-out port first, then the gated ones,
# then the ungated ones nearest the port. Only one link then passes from the ungated tree to a new gate,
# and the chain ends on an ungated flop, since the last flop is a port register of scan_out, whose clock
# must arrive with the other port registers'.
set port_box [[$block findBTerm scan_out\[$chain_chosen\]] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]
set ungated {}
set gated {}
foreach inst $new_flops {
    if {[trace_root [[$inst findITerm CLK] getNet]] eq "core_clk"} {
        lassign [$inst getLocation] x y
        lappend ungated [list $inst [expr {abs($x - $port_x) + abs($y - $port_y)}]]
    } else {
        lappend gated $inst
    }
}
set ungated [lmap entry [lsort -real -decreasing -index 1 $ungated] {lindex $entry 0}]
set half [expr {[llength $ungated] / 2}]
set groups [list [lrange $ungated 0 $half-1] $gated [lrange $ungated $half end]]
set order {}
lassign [$chain_last getLocation] x y
foreach left $groups {
    while {[llength $left]} {
        set best ""
        foreach inst $left {
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        lassign [$best getLocation] x y
    }
}
set link $chain_net
foreach inst $order {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
        set link [odb::dbNet_create $block eco1_scan_[llength $order]_[lsearch $order $inst]]
        [$inst findITerm QN] connect $link
    }
}
$chain_tap disconnect
$chain_tap connect $link
puts "ECO 1: [llength $order] new flops stitched onto chain $chain_chosen after [$chain_last getName]"
set channel [open $stage_dir/eco1_chain.txt w]
puts $channel "chain $chain_chosen"
puts $channel "after [$chain_last getName]"
foreach inst $order {
    puts $channel "flop [$inst getName]"
}
close $channel

# Place the clock buffers too
foreach inst [$block getInsts] {
    if {[info exists placed_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the new, resized and moved cells
set moved 0
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placed_before($name)]} {
        continue
    }
    lassign $placed_before($name) master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
        puts "ECO 1: start cell $name moved from $x $y to $now_x $now_y"
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set channel [open $stage_dir/eco1_added.txt w]
puts $channel "# Cells that ECO 1 added: name, master and kind"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed_before($name)]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match spare_* $name]} {
        set kind spare
    } elseif {[string match *clock_buffer* $name] || [string match ICG* $master]} {
        set kind tree
    } else {
        set kind function
    }
    puts $channel "$name\t$master\t$kind"
}
close $channel
set channel [open $stage_dir/eco1_resized.txt w]
puts $channel "# Start cells that ECO 1 resized: name"
foreach name $resized {
    puts $channel $name
}
close $channel
puts "ECO 1: cells added [expr {[dict size $added] + [llength $spares] + [llength $spare_ties]}] ([llength $eco_cells] function, $gate_buffers tree, [llength $spares] spares, [llength $spare_ties] spare ties), removed [llength $removed], resized [llength $resized], moved $moved"
if {$moved} {
    error "ECO 1: $moved start cells moved"
}

# Measure the largest distance from a logic cell to its nearest spare cluster
set spare_middles {}
for {set index 0} {$index < $cluster} {incr index} {
    set size [expr {[llength $spare_kinds] / 2}]
    lappend spare_middles [middle [lmap inst [lrange $spares [expr {$index * $size}] [expr {$index * $size + $size - 1}]] {$inst getLocation}]]
}
set farthest 0
set farthest_cell ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach spot $spare_middles {
        lassign $spot spare_x spare_y
        set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    if {$best > $farthest} {
        set farthest $best
        set farthest_cell [$inst getName]
    }
}
puts [format "ECO 1: every logic cell lies within %.1f um of a spare cluster (farthest %s)" [expr {$farthest / $dbu}] $farthest_cell]
set channel [open $stage_dir/eco1_spares.txt w]
puts $channel "# Spare clusters: index and middle in um"
for {set index 0} {$index < $cluster} {incr index} {
    lassign [lindex $spare_middles $index] x y
    puts $channel [format "%d\t%.2f\t%.2f" $index [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $channel

# Write the changed points of the start database
set channel [open $stage_dir/eco1_changed_points.txt w]
puts $channel "# Start pins moved to new cones"
foreach point $changed_points {
    puts $channel $point
}
close $channel

# Remove the wires of nets whose pins changed, or whose cells moved
set touched_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
        continue
    }
    incr touched_nets
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO 1: $touched_nets nets to route"

# Route the changes, globally and then in detail
global_route -end_incremental -congestion_report_file $stage_dir/eco1_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $stage_dir/eco1_drc.rpt -verbose 1
puts "Antennas after ECO 1: [check_antennas -report_file $stage_dir/eco1_antenna.rpt]"

write_db $stage_dir/eco1.odb
write_def $stage_dir/eco1.def
