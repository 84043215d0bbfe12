# Check of a flat timing fault run

# Folders of the clean and the faulty run of one mode and corner, the faulty run's exit code,
# the faulty instance and the port that must be flagged, if one
lassign $argv clean fault status instance port

proc findings {folder instance} {
    set file [open $folder/ports/$instance.csv]
    gets $file
    set ports {}
    while {[gets $file line] >= 0} {
        if {"finding" in [split $line ,]} {
            lappend ports [lindex [split $line ,] 0]
        }
    }
    close $file
    return $ports
}

set instances [lmap path [lsort [glob -directory $clean/ports *.csv]] {file rootname [file tail $path]}]
set errors {}

# Judge the faulty instance
if {$status == 0} {
    lappend errors "the fault run passed"
}
set flagged [findings $fault $instance]
puts "fault check: $instance has [llength $flagged] findings"
if {$port ne ""} {
    if {$port in [findings $clean $instance]} {
        lappend errors "$instance/$port is a finding in the clean run already"
    }
    if {$port ni $flagged} {
        lappend errors "$instance/$port is not flagged"
    }
} elseif {![llength $flagged]} {
    lappend errors "no port of $instance is flagged"
}

# Compare the other instances with the clean run
foreach other $instances {
    if {$other eq $instance} continue
    set before [lsort [findings $clean $other]]
    set after [lsort [findings $fault $other]]
    if {$before ne $after} {
        lappend errors "$other changed from [llength $before] to [llength $after] findings"
    }
    puts "fault check: $other has [llength $after] findings, as in the clean run"
}

foreach error $errors {
    puts "fault check: FAIL $error"
}
exit [expr {[llength $errors] > 0}]
