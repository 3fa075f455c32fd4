# Ruff-BTB stage reports

# Write the worst slack and total negative slack of setup and hold at each corner, and echo them
proc report_corners {stage file} {
    set channel [open $file w]
    foreach corner {ss ff} {
        foreach {check delay} {setup max hold min} {
            set worst ""
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
                set slack [get_property $path slack]
                set total [expr {$total + $slack}]
                incr failing
            }
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set line [format "%s %s %-5s worst %8.1f ps, total negative %10.1f ps, %d failing endpoints" \
                $stage [string toupper $corner] $check $worst $total $failing]
            puts $line
            puts $channel $line
        }
    }
    close $channel
}
