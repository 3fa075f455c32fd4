# Ruff-BTB note tables

# Replace the text between each pair of markers in the documents by the built table of that name:
#   .. begin figures NAME
#   .. end figures NAME
# A speed grade's tables end in its suffix, such as _1g, which NOTES_SUFFIX names; a build refreshes only
# the tables of its own grade, and leaves the others' as they stand.
lassign $argv notes_dir
set documents [lrange $argv 1 end]
set used {}
set failures 0
set suffix [expr {[info exists ::env(NOTES_SUFFIX)] ? $::env(NOTES_SUFFIX) : ""}]
proc own_table {name} {
    global suffix
    set grade [regexp {_[0-9]+g$} $name]
    expr {$suffix eq "" ? !$grade : [string match *$suffix $name]}
}

foreach document $documents {
    set channel [open $document r]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel

    set output {}
    set skipping ""
    foreach line $lines {
        if {$skipping ne ""} {
            if {$line eq ".. end figures $skipping"} {
                lappend output $line
                set skipping ""
            }
            continue
        }
        lappend output $line
        if {[regexp {^\.\. begin figures (\S+)$} $line -> name] && [own_table $name]} {
            set fragment [file join $notes_dir $name.rst]
            if {![file exists $fragment]} {
                puts "Notes: $document: no table $fragment"
                incr failures
                continue
            }
            set source [open $fragment r]
            set table [string trimright [read $source]]
            close $source
            lappend output "" {*}[split $table "\n"] ""
            lappend used $name
            set skipping $name
            puts "Notes: $document: $name refreshed"
        }
    }
    if {$skipping ne ""} {
        puts "Notes: $document: $skipping has no end marker"
        incr failures
        continue
    }

    set channel [open $document w]
    puts $channel [join $output "\n"]
    close $channel
}

# Report tables that no document takes
foreach fragment [glob -nocomplain -directory $notes_dir *.rst] {
    set name [file rootname [file tail $fragment]]
    if {$name ni $used} {
        puts "Notes: $name is built but no document takes it"
    }
}

if {$failures} {
    puts "Notes: $failures tables missing"
    exit 1
}
