# Clock skew between the top and its partitions

# Inputs
# SKEW_DATA holds the top's arrivals at one corner from check_skew_top.tcl. SKEW_PARTITION_DB and
# SKEW_PARTITION_SPEF are the partition's routed database and extraction, SKEW_PARTITION_SDC its
# functional constraints without the driving cells, SKEW_PARTITION_LIBS the corner's Liberty.
foreach name {SKEW_DATA SKEW_PARTITION_DB SKEW_PARTITION_SPEF SKEW_PARTITION_SDC SKEW_PARTITION_LIBS
              SKEW_CORNER SKEW_REPORT} {
    if {![info exists ::env($name)]} {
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

# Targets, in ns
# Registers that exchange data across the boundary stay within 300 ps of each other, as the
# port budgets of both levels count from the mean arrival and allow 300 ps around it.
set target_port 0.30
# Any top register against any register of a partition, and an SRAM against the registers that
# feed and read it, within 500 ps, the allowance for macros beside the registers.
set target_level 0.50
set target_sram 0.50
# The latest register of either level by 2.8 ns at the slow corner: about 1.5 ns for the 4.9 mm
# of repeated clock wire from the west edge to the pins of P2 and P3, the partition's own 1.07 ns
# below its pin, and 0.2 ns for the leaves of the top's tree.
set target_insertion 2.8

# Load the partition's routed database at this corner
foreach lib $::env(SKEW_PARTITION_LIBS) {
    read_liberty $lib
}
read_db $::env(SKEW_PARTITION_DB)
read_spef $::env(SKEW_PARTITION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_PARTITION_SDC)
set_propagated_clock [get_clocks clk]

# Arrival of the rising edge at a pin, midway between early and late
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Registers of the partition, clock gates left out, and those at its data ports
set registers {}
set register_of {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
    lappend registers $pin
    dict set register_of [get_full_name $cell] [get_full_name $pin]
}
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
    if {[regexp {^(clk|rst_n|scan_.*|test_mode)(\[|$)} [get_full_name $port]]} continue
    if {[get_property $port direction] eq "input"} {
        lappend data_inputs $port
    } else {
        lappend data_outputs $port
    }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to $data_outputs -startpoints_only]] {
    set cell [get_cells -of_objects $pin]
    if {$cell ne "" && [dict exists $register_of [get_full_name $cell]]} {
        dict set port_registers [dict get $register_of [get_full_name $cell]] 1
    }
}
puts [format "check_skew: partition %s, %d registers, %d of them at data ports" \
    [[ord::get_db_block] getName] [llength $registers] [dict size $port_registers]]

# Insertion below the clock pin for the slew that the top gives the pin, min, mean and max over
# all registers and min and max over the port registers
proc insertion {slew} {
    global registers port_registers
    set_input_transition $slew [get_ports clk]
    set all {}
    set ports {}
    foreach pin $registers {
        set time [arrival $pin]
        if {$time eq ""} continue
        lappend all $time
        if {[dict exists $port_registers [get_full_name $pin]]} { lappend ports $time }
    }
    return [dict create min [tcl::mathfunc::min {*}$all] max [tcl::mathfunc::max {*}$all] \
        mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
        port_min [tcl::mathfunc::min {*}$ports] port_max [tcl::mathfunc::max {*}$ports]]
}

# Spread of two sets of arrivals: the largest difference between one of each
proc pair_skew {low_a high_a low_b high_b} {
    return [expr {max($high_a - $low_b, $high_b - $low_a)}]
}

set report [open $::env(SKEW_REPORT) w]
puts $report "Clock skew between levels, $corner corner"
puts $report "Top: [dict get $top_arrivals database], wires [dict get $top_arrivals wires]"
puts $report "Partition: $::env(SKEW_PARTITION_DB) with [file tail $::env(SKEW_PARTITION_SPEF)]"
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

# Top registers
set top_times [dict values [dict get $top_arrivals registers]]
if {![llength $top_times]} {
    puts "check_skew: the top data has no register arrivals"
    exit 2
}
set top_min [tcl::mathfunc::min {*}$top_times]
set top_max [tcl::mathfunc::max {*}$top_times]
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
puts $report [format "Top registers: %d, arrival min %.3f mean %.3f max %.3f ns" \
    [llength $top_times] $top_min $top_mean $top_max]
set latest $top_max

# Each partition: pin arrival plus its own insertion, against the top's registers
set cache {}
dict for {name entry} [dict get $top_arrivals partitions] {
    set pin [dict get $entry arrival]
    set slew [format %.3f [dict get $entry slew]]
    if {![dict exists $cache $slew]} { dict set cache $slew [insertion $slew] }
    set inside [dict get $cache $slew]
    set low [expr {$pin + [dict get $inside min]}]
    set high [expr {$pin + [dict get $inside max]}]
    set port_low [expr {$pin + [dict get $inside port_min]}]
    set port_high [expr {$pin + [dict get $inside port_max]}]
    set latest [expr {max($latest, $high)}]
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

# Insertion, judged at the slow corner
if {$corner eq "slow"} {
    result insertion [expr {$latest <= $target_insertion}] [format \
        "latest register of either level at %.3f ns, target %.2f" $latest $target_insertion]
} else {
    puts $report [format "Latest register of either level at %.3f ns" $latest]
}

close $report
puts "check_skew: $corner corner, $passed items passed, $failed failed, see $::env(SKEW_REPORT)"
exit [expr {$failed ? 1 : 0}]
