# Skew check fault verdict

# Read the figures of each item and partition from a log of check_skew.tcl
proc figures {path} {
    if {[catch {open $path} file]} {
        puts "check_skew_fault: cannot read $path"
        exit 1
    }
    set found {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(PASS|FAIL) (port_skew|level_skew) \S+: (\S+), ([0-9.]+) ns} $line -> verdict item name value]} {
            dict set found "$item $name" [list $verdict $value]
        }
    }
    close $file
    return $found
}

lassign $argv base_log damaged_log damaged
set base [figures $base_log]
set damage [figures $damaged_log]
if {![dict size $base] || [lsort [dict keys $base]] ne [lsort [dict keys $damage]]} {
    puts "check_skew_fault: FAIL, the two runs do not report the same items"
    exit 1
}

# Expect the damaged partition's items to pass as the layout is, and to fail and rise by at least
# 0.5 ns when damaged, and every other item to stay as it was
set problems {}
dict for {key entry} $damage {
    lassign $entry verdict value
    lassign [dict get $base $key] base_verdict base_value
    puts [format "check_skew_fault: %-24s %s %.3f ns, damaged %s %.3f ns" $key $base_verdict $base_value $verdict $value]
    if {[lindex $key 1] eq $damaged} {
        if {$base_verdict ne "PASS"} { lappend problems "$key fails as the layout is" }
        if {$verdict ne "FAIL" || $value < $base_value + 0.5} { lappend problems "$key was not caught" }
    } elseif {$verdict ne $base_verdict || abs($value - $base_value) > 0.001} {
        lappend problems "$key changed"
    }
}
if {[llength $problems]} {
    puts "check_skew_fault: FAIL, [join $problems {, }]"
    exit 1
}
puts "check_skew_fault: PASS, the check failed on $damaged alone"
