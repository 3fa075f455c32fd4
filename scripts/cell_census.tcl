# Ruff-BTB cell census

read_db $::env(DESIGN_INPUT)
set block [ord::get_db_block]
puts "Cell census of $::env(DESIGN_INPUT)"

# Unit of a cell that synthesis named, from its module path
proc unit_of {name} {
    if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Cells that layout added, by the prefix that each step gives its cells
proc added_kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        return tie
    }
    if {[string match eco_hold_* $name]} {
        return hold
    }
    if {[regexp {^(hold|rebuffer|load_slew|max_cap|fanout|wire|split|input|output|remap|clkbuf_sram|clkbuf_leaf|clkbuf|clkinv)[0-9_]} $name -> kind]} {
        return $kind
    }
    return ""
}

# Next cells behind an output, and the driver ahead of an input, skipping cells that layout added
proc loads_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach port [$net getBTerms] {
            lappend found [list port [$port getName]]
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend found [list [$load getInst] [[$load getMTerm] getName]]
            }
        }
    }
    return $found
}

proc first_endpoint {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set loads [loads_of $inst]
        if {![llength $loads]} {
            return {}
        }
        lassign [lindex $loads 0] next pin
        if {$next eq "port" || [added_kind $next] eq "" || [added_kind $next] eq "tie"} {
            return [list $next $pin]
        }
        set inst $next
    }
    return {}
}

proc first_driver {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach port [$net getBTerms] {
                return [list port [$port getName]]
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            break
        }
        if {$driver eq "" || [added_kind $driver] eq ""} {
            return $driver
        }
        set inst $driver
    }
    return {}
}

proc unit_at {end} {
    lassign $end inst pin
    if {$inst eq "" || $inst eq "port"} {
        return ""
    }
    return [unit_of [$inst getName]]
}

proc driver_unit {driver} {
    if {$driver eq "" || [lindex $driver 0] eq "port"} {
        return ""
    }
    return [unit_of [$driver getName]]
}

# Where a hold cell's path ends: a macro input, a flop's scan input, or logic fed from a port or a flop
proc hold_class {inst} {
    set end [first_endpoint $inst]
    lassign $end load pin
    if {$load eq "port"} {
        return hold_output_port
    }
    if {$load ne "" && [[$load getMaster] isBlock]} {
        return hold_macro_input
    }
    set start [first_driver $inst]
    if {[lindex $start 0] eq "port"} {
        return hold_port_input
    }
    if {$load ne "" && $pin eq "SI"} {
        return hold_scan_input
    }
    if {$load ne "" && [string match INV* [[$load getMaster] getName]]} {
        lassign [lindex [loads_of $load] 0] after after_pin
        if {$after ne "port" && $after_pin eq "SI"} {
            return hold_scan_input
        }
    }
    return hold_flop_to_flop
}

# Classify every instance
set origins [dict create]
set units [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        dict incr origins macro
        continue
    }
    if {[string match TAPCELL* $master_name]} {
        dict incr origins tap
        continue
    }
    if {[string match FILLER* $master_name]} {
        dict incr origins fill
        continue
    }
    if {[string match DECAP* $master_name]} {
        dict incr origins decap
        continue
    }
    if {[string match {DIODE*} $master_name] || [string match {ANTENNA*} $master_name]} {
        set origin antenna
        set unit [unit_at [first_endpoint $inst]]
    } else {
        set kind [added_kind $inst]
        switch -- $kind {
            "" {
                set origin synthesized
                set unit [unit_of [$inst getName]]
                if {[string match SDFH* $master_name]} {
                    incr scan_flops
                }
            }
            tie {
                set origin [expr {[regexp {^_[0-9]+_$} [$inst getName]] ? "synthesized" : "tie"}]
                set unit [unit_at [first_endpoint $inst]]
            }
            hold {
                set origin [hold_class $inst]
                set unit [unit_at [first_endpoint $inst]]
                if {$unit eq "" || $unit eq "top"} {
                    set unit [driver_unit [first_driver $inst]]
                }
            }
            input {
                set origin port_buffer
                set unit [unit_at [first_endpoint $inst]]
            }
            output {
                set origin port_buffer
                set unit [driver_unit [first_driver $inst]]
            }
            clkbuf_sram {
                set origin clock_sram
                set unit [unit_at [first_endpoint $inst]]
            }
            clkbuf_leaf - clkbuf - clkinv {
                set origin [expr {$kind eq "clkinv" ? "clock_inverter" : "clock_buffer"}]
                set unit clock
                if {$kind eq "clkbuf_leaf"} {
                    set unit [unit_at [first_endpoint $inst]]
                }
            }
            default {
                set origin [dict get {rebuffer setup_buffer remap setup_remap load_slew slew max_cap capacitance \
                    fanout fanout wire wire_length split fanout} $kind]
                set driver [first_driver $inst]
                if {[lindex $driver 0] eq "port" && [lindex $driver 1] eq "scan_en"} {
                    set unit scan_en
                } else {
                    set unit [driver_unit $driver]
                    if {$unit eq "" || $unit eq "top"} {
                        set unit [unit_at [first_endpoint $inst]]
                    }
                }
            }
        }
    }
    if {$unit eq ""} {
        set unit top
    }
    dict incr origins $origin
    dict incr units "$unit $origin"
}

# Report by origin, then by unit and origin
set logic 0
foreach origin [lsort [dict keys $origins]] {
    if {$origin ni {macro tap fill decap}} {
        incr logic [dict get $origins $origin]
    }
    puts [format "origin %-20s %8d" $origin [dict get $origins $origin]]
}
puts [format "origin %-20s %8d" scan_flops $scan_flops]
puts [format "origin %-20s %8d" cells $logic]
foreach key [lsort [dict keys $units]] {
    puts [format "unit %-16s %-20s %8d" {*}$key [dict get $units $key]]
}
