# Clock insertion delay through the partitions

# Inputs
# CLOCK_DATA holds the top's arrivals at one corner from clock_insertion.tcl, whose CSV this adds
# a row to. CLOCK_PARTITION_DB is the partition's routed database and CLOCK_PARTITION_SPEF the
# sign-off's extraction of it at the corner, CLOCK_PARTITION_SDC its functional constraints
# without the driving cells, CLOCK_PARTITION_LIBS the corner's Liberty.
foreach name {CLOCK_DATA CLOCK_PARTITION_DB CLOCK_PARTITION_SPEF CLOCK_PARTITION_SDC CLOCK_PARTITION_LIBS
              CLOCK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock insertion: $name is not set"
        exit 2
    }
}
set corner $::env(CLOCK_CORNER)
foreach path [list $::env(CLOCK_DATA) $::env(CLOCK_PARTITION_DB) $::env(CLOCK_PARTITION_SPEF) \
                   $::env(CLOCK_PARTITION_SDC) {*}$::env(CLOCK_PARTITION_LIBS)] {
    if {![file readable $path]} {
        puts "clock insertion: cannot read $path"
        exit 2
    }
}
source $::env(CLOCK_DATA)
if {[dict get $top_clock corner] ne $corner} {
    puts "clock insertion: $::env(CLOCK_DATA) holds the [dict get $top_clock corner] corner, not $corner"
    exit 2
}
source [file join [file dirname [info script]] clock_common.tcl]

# Load the partition's routed database at this corner
partition_clock::load "clock insertion" $::env(CLOCK_PARTITION_LIBS) $::env(CLOCK_PARTITION_DB) \
    $::env(CLOCK_PARTITION_SPEF) $::env(CLOCK_PARTITION_SDC)

# Each partition's registers: its pin's arrival in the top plus its own tree at that pin's slew,
# rounded to the picosecond as check-skew rounds it
set latest [dict get $top_clock latest]
set latest_name [dict get $top_clock latest_name]
set low ""
set high ""
set earliest_name ""
set high_name ""
set sum 0.0
set count 0
dict for {name entry} [dict get $top_clock partitions] {
    set pin [dict get $entry arrival]
    set slew [format %.3f [dict get $entry slew]]
    set inside [partition_clock::insertion $slew]
    set first [expr {$pin + [dict get $inside min]}]
    set last [expr {$pin + [dict get $inside max]}]
    puts [format "clock insertion: %s %s, pin %.3f ns at slew %.3f ns, own tree %.3f to %.3f ns, registers %.3f to %.3f ns" \
        $corner $name $pin $slew [dict get $inside min] [dict get $inside max] $first $last]
    if {$low eq "" || $first < $low} {
        set low $first
        set earliest_name $name/[dict get $inside earliest]
    }
    if {$high eq "" || $last > $high} {
        set high $last
        set high_name $name/[dict get $inside latest]
    }
    set sum [expr {$sum + [dict get $inside count] * ($pin + [dict get $inside mean])}]
    incr count [dict get $inside count]
    if {$last > $latest} {
        set latest $last
        set latest_name $name/[dict get $inside latest]
    }
}
if {!$count} {
    puts "clock insertion: no partition register has an arrival"
    exit 1
}

# Add the partitions' registers to the CSV
set out [open [dict get $top_clock csv] a]
puts $out [join [list $corner core_clk partition_register $count [format %.3f $low] [format %.3f [expr {$sum / $count}]] \
    [format %.3f $high] $earliest_name $high_name] ,]
close $out
puts [format "clock insertion: %s core_clk, %d partition registers, %.3f to %.3f ns, mean %.3f ns" \
    $corner $count $low $high [expr {$sum / $count}]]

# Judge the latest register of either level
set ok [expr {$latest <= $target_insertion}]
puts [format "%s insertion %s: latest register of either level at %.3f ns (%s), target %.2f" \
    [expr {$ok ? "PASS" : "FAIL"}] $corner $latest $latest_name $target_insertion]
exit [expr {$ok ? 0 : 1}]
