# Clock skew between the top and its partitions

# Inputs
# SKEW_DATA holds the top's arrivals at one corner from check_skew_top.tcl. SKEW_PARTITION_DB is
# the partition's routed database and SKEW_PARTITION_SPEF the sign-off's extraction of it at the
# corner, SKEW_PARTITION_SDC its functional constraints without the driving cells,
# SKEW_PARTITION_LIBS the corner's Liberty.
foreach name {SKEW_DATA SKEW_PARTITION_DB SKEW_PARTITION_SPEF SKEW_PARTITION_SDC SKEW_PARTITION_LIBS
              SKEW_CORNER SKEW_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_skew: $name is not set"
        exit 2
    }
}
set corner $::env(SKEW_CORNER)
foreach path [list $::env(SKEW_DATA) $::env(SKEW_PARTITION_DB) $::env(SKEW_PARTITION_SPEF) \
                   $::env(SKEW_PARTITION_SDC) {*}$::env(SKEW_PARTITION_LIBS)] {
    if {![file readable $path]} {
        puts "check_skew: cannot read $path"
        exit 2
    }
}
source $::env(SKEW_DATA)
if {[dict get $top_arrivals corner] ne $corner} {
    puts "check_skew: $::env(SKEW_DATA) holds the [dict get $top_arrivals corner] corner, not $corner"
    exit 2
}
source [file join [file dirname [info script]] clock_common.tcl]

# Load the partition's routed database at this corner
partition_clock::load check_skew $::env(SKEW_PARTITION_LIBS) $::env(SKEW_PARTITION_DB) \
    $::env(SKEW_PARTITION_SPEF) $::env(SKEW_PARTITION_SDC)

# Spread of two sets of arrivals: the largest difference between one of each
proc pair_skew {low_a high_a low_b high_b} {
    return [expr {max($high_a - $low_b, $high_b - $low_a)}]
}

set report [open $::env(SKEW_REPORT) w]
puts $report "Clock skew between levels, $corner corner"
puts $report "Top: [dict get $top_arrivals database], wires [dict get $top_arrivals wires]"
puts $report "Partition: $::env(SKEW_PARTITION_DB), wires $::env(SKEW_PARTITION_SPEF), C_UNIT [spef_cap_unit $::env(SKEW_PARTITION_SPEF)]"
set passed 0
set failed 0
proc result {item ok text} {
    global passed failed report corner
    if {$ok} { incr passed } else { incr failed }
    set line [format "%s %s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $corner $text]
    puts $line
    puts $report $line
}

# The top's tree
set tree [dict get $top_arrivals tree]
result top_tree [expr {$tree > 0}] [expr {$tree
    ? "core_clk has a tree of $tree buffers and inverters"
    : "core_clk has no tree, so the top's arrivals below are ideal"}]

# Top registers, and their spread
set top_registers [dict get $top_arrivals registers]
if {![dict size $top_registers]} {
    puts "check_skew: the top data has no register arrivals"
    exit 2
}
set ranked [lsort -real -stride 2 -index 1 $top_registers]
set top_times [dict values $top_registers]
set top_min [lindex $ranked 1]
set top_max [lindex $ranked end]
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
puts $report [format "Top registers: %d, arrival min %.3f mean %.3f max %.3f ns" \
    [llength $top_times] $top_min $top_mean $top_max]
set spread [expr {$top_max - $top_min}]
result top_spread [expr {$spread <= $target_spread}] [format \
    "%.3f ns between %d top registers, earliest %.3f (%s), latest %.3f (%s), target %.2f" \
    $spread [llength $top_times] $top_min [lindex $ranked 0] $top_max [lindex $ranked end-1] $target_spread]
set latest $top_max
set latest_name [lindex $ranked end-1]

# Each partition: pin arrival plus its own insertion, against the top's registers
set cache {}
dict for {name entry} [dict get $top_arrivals partitions] {
    set pin [dict get $entry arrival]
    set slew [format %.3f [dict get $entry slew]]
    if {![dict exists $cache $slew]} { dict set cache $slew [partition_clock::insertion $slew] }
    set inside [dict get $cache $slew]
    set low [expr {$pin + [dict get $inside min]}]
    set high [expr {$pin + [dict get $inside max]}]
    set port_low [expr {$pin + [dict get $inside port_min]}]
    set port_high [expr {$pin + [dict get $inside port_max]}]
    if {$high > $latest} {
        set latest $high
        set latest_name $name/[dict get $inside latest]
    }
    puts $report [format "%s: pin %.3f ns, slew %.3f ns, insertion %.3f to %.3f (mean %.3f), registers %.3f to %.3f, port registers %.3f to %.3f" \
        $name $pin $slew [dict get $inside min] [dict get $inside max] [dict get $inside mean] $low $high $port_low $port_high]

    set neighbours [dict values [dict get $entry neighbours]]
    if {![llength $neighbours]} {
        result port_skew 0 "$name, no top register found on its data ports"
    } else {
        set skew [pair_skew [tcl::mathfunc::min {*}$neighbours] [tcl::mathfunc::max {*}$neighbours] $port_low $port_high]
        result port_skew [expr {$skew <= $target_port}] [format \
            "%s, %.3f ns between %d top registers on its data ports (%.3f to %.3f) and its port registers (%.3f to %.3f), target %.2f" \
            $name $skew [llength $neighbours] [tcl::mathfunc::min {*}$neighbours] [tcl::mathfunc::max {*}$neighbours] \
            $port_low $port_high $target_port]
    }
    set skew [pair_skew $top_min $top_max $low $high]
    result level_skew [expr {$skew <= $target_level}] [format \
        "%s, %.3f ns between the top's registers (%.3f to %.3f) and its own (%.3f to %.3f), target %.2f" \
        $name $skew $top_min $top_max $low $high $target_level]
}

# Each SRAM against the registers that feed and read it
dict for {name entry} [dict get $top_arrivals srams] {
    set clock [dict get $entry arrival]
    foreach side {feed read} {
        set times [dict values [dict get $entry $side]]
        if {![llength $times]} {
            result sram_$side 0 "$name, no register found"
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set skew [pair_skew $clock $clock $low $high]
        result sram_$side [expr {$skew <= $target_sram}] [format \
            "%s, clock %.3f ns, %.3f ns against %d registers (%.3f to %.3f), target %.2f" \
            $name $clock $skew [llength $times] $low $high $target_sram]
    }
}

# Insertion from the core_clk port
result insertion [expr {$latest <= $target_insertion}] [format \
    "latest register of either level at %.3f ns (%s), target %.2f" $latest $latest_name $target_insertion]

close $report
puts "check_skew: $corner corner, $passed items passed, $failed failed, see $::env(SKEW_REPORT)"
exit [expr {$failed ? 1 : 0}]
