# Register spread fault verdict

# Read each item's verdict and first figure from a log of check_skew.tcl
proc figures {path} {
    if {[catch {open $path} file]} {
        puts "check_skew_spread_fault: cannot read $path"
        exit 1
    }
    set found {}
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(PASS|FAIL) (\S+) \S+: (.*)$} $line -> verdict item text]} continue
        set key $item
        if {[regexp {^(u_\S+), } $text -> name]} { append key " $name" }
        set value ""
        regexp {([0-9]+\.[0-9]+) ns} [regsub {^\S+, clock [0-9.]+ ns, } $text ""] -> value
        dict set found $key [list $verdict $value]
    }
    close $file
    return $found
}

lassign $argv base_log damaged_log missing_log missing_exit
set base [figures $base_log]
set damage [figures $damaged_log]
if {![dict exists $base top_spread] || [lsort [dict keys $base]] ne [lsort [dict keys $damage]]} {
    puts "check_skew_spread_fault: FAIL, the two runs do not report the same items"
    exit 1
}

# Expect the spread to pass as the layout is, and to fail and rise by at least 0.5 ns with the
# three registers delayed. The skew against the partitions and the insertion follow the latest
# top register; the items at partition ports and SRAMs must stay as they were.
set problems {}
lassign [dict get $base top_spread] base_verdict base_value
lassign [dict get $damage top_spread] verdict value
puts [format "check_skew_spread_fault: top_spread %s %.3f ns, damaged %s %.3f ns" $base_verdict $base_value $verdict $value]
if {$base_verdict ne "PASS"} { lappend problems "the spread fails as the layout is" }
if {$verdict ne "FAIL" || $value < $base_value + 0.5} { lappend problems "the delayed registers were not caught" }
dict for {key entry} $damage {
    if {[lindex $key 0] ni {port_skew sram_feed sram_read}} continue
    if {$entry ne [dict get $base $key]} { lappend problems "$key changed" }
}

# Expect the run without the partition's extraction to fail before it measures anything
if {[catch {open $missing_log} file]} {
    lappend problems "no log of the run without the extraction"
} else {
    set text [read $file]
    close $file
    foreach line [split $text "\n"] {
        if {[string match "check-skew:*" $line]} { puts "check_skew_spread_fault: missing $line" }
    }
    if {$missing_exit == 0 || [regexp -line {^PASS} $text] || ![string match "*extraction*is missing*" $text]} {
        lappend problems "the run without the partition's extraction did not fail plainly (exit $missing_exit)"
    }
}
if {[llength $problems]} {
    puts "check_skew_spread_fault: FAIL, [join $problems {, }]"
    exit 1
}
puts [format "check_skew_spread_fault: PASS, the spread passed at %.3f ns as the layout is, failed at %.3f ns with three registers delayed, and the run without an extraction failed" \
    $base_value $value]
