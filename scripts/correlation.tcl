# Wire parasitics correlation at one mode and corner

foreach name {CORRELATION_LEVEL CORRELATION_MODE CORRELATION_CORNER CORRELATION_ODB CORRELATION_LIBS
              CORRELATION_SDC CORRELATION_FLOW_SPEF CORRELATION_SIGNOFF_SPEF CORRELATION_OUT KIT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "correlation: $name is not set"
        exit 2
    }
}
foreach path [list $::env(CORRELATION_ODB) $::env(CORRELATION_SDC) $::env(CORRELATION_FLOW_SPEF) \
                  $::env(CORRELATION_SIGNOFF_SPEF) $::env(KIT_DIR)/setRC.tcl {*}$::env(CORRELATION_LIBS)] {
    if {![file readable $path]} {
        puts "correlation: cannot read $path"
        exit 2
    }
}
set level $::env(CORRELATION_LEVEL)
set mode $::env(CORRELATION_MODE)
set corner $::env(CORRELATION_CORNER)
if {$corner ni {slow fast}} {
    puts "correlation: corner $corner is neither slow nor fast"
    exit 2
}
set ::env(RC_CORNER) $corner
set out $::env(CORRELATION_OUT)
file mkdir $out
set path_count [expr {[info exists ::env(CORRELATION_PATHS)] ? $::env(CORRELATION_PATHS) : 100}]
set macros [expr {[info exists ::env(CORRELATION_MACROS)] ? $::env(CORRELATION_MACROS) : "RM_* swe_correlator"}]
set corner_rc [file join [file dirname [info script]] .. flow common corner_rc.tcl]
set tag "$level $mode $corner"
puts "correlation: $tag, [file tail $::env(CORRELATION_ODB)], flow [file tail $::env(CORRELATION_FLOW_SPEF)],\
    sign-off [file tail $::env(CORRELATION_SIGNOFF_SPEF)]"

# Load the routed design with its built tree
foreach lib $::env(CORRELATION_LIBS) {
    read_liberty $lib
}
read_db $::env(CORRELATION_ODB)
if {[info exists ::env(CORRELATION_THREADS)]} {
    set_thread_count $::env(CORRELATION_THREADS)
}

# Read the constraints on the sign-off's wires, as the sign-off does
# The port delays count from a register that the SDC picks by its clock arrival, so the wires
# must be loaded first. Every later set of wires keeps that register.
read_spef $::env(CORRELATION_SIGNOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set clocks {}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
        lappend clocks [get_name $clock]
    }
}
if {![llength $clocks]} {
    puts "correlation: no clock in $::env(CORRELATION_SDC)"
    exit 1
}

# Register clock pins of each clock, without macros and clock gates
set sinks {}
foreach clock $clocks {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set skip [string match *lgcp* $master]
        foreach pattern $macros {
            if {[string match $pattern $master]} { set skip 1 }
        }
        if {!$skip} { lappend pins $pin }
    }
    if {[llength $pins]} { dict set sinks $clock $pins }
}

set summary [open $out/summary.csv w]
puts $summary "level,mode,corner,parasitics,item,value"

proc record {parasitics item value} {
    global summary level mode corner tag
    puts $summary [join [list $level $mode $corner $parasitics $item $value] ,]
    flush $summary
    puts [format "correlation: %s %-18s %-28s %s" $tag $parasitics $item $value]
}

proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e3} {
        puts "correlation: no figure for $what ($value)"
        exit 1
    }
    return $value
}

# Rising-edge clock arrival midway between early and late
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

# Worst slacks and the spread of register clock arrivals
proc report_timing_figures {parasitics} {
    global sinks
    record $parasitics setup_ns [format %.4f [number [worst_slack -max] "setup by $parasitics"]]
    record $parasitics hold_ns [format %.4f [number [worst_slack -min] "hold by $parasitics"]]
    dict for {clock pins} $sinks {
        set arrivals [lmap pin $pins { number [clock_arrival $pin] "clock arrival by $parasitics" }]
        set arrivals [lsort -real $arrivals]
        record $parasitics clock_${clock}_earliest_ns [format %.4f [lindex $arrivals 0]]
        record $parasitics clock_${clock}_latest_ns [format %.4f [lindex $arrivals end]]
    }
}

# Late data arrival at an endpoint, either edge
proc data_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set arrival [expr {max($rise, $fall)}]
    return [number $arrival "arrival at [get_full_name $pin]"]
}

# Sign-off extraction, again after the constraints' loads
read_spef $::env(CORRELATION_SIGNOFF_SPEF)
report_timing_figures signoff

# Worst setup endpoints by the sign-off extraction
set ends {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                 -sort_by_slack -slack_max 1e30] {
    lappend ends [list [$end slack] $end]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]]
if {[llength $ends] < $path_count} {
    puts "correlation: [llength $ends] setup paths found, $path_count wanted"
    exit 1
}
set endpoints {}
set startpoints {}
set path_nets {}
foreach item $ends {
    set end [lindex $item 1]
    lappend endpoints [$end pin]
    lappend startpoints [get_property $end startpoint]
    foreach pin [[$end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set path_nets [get_full_name $net] 1 }
    }
}
set file [open $out/path_nets.txt w]
puts $file [join [dict keys $path_nets] \n]
close $file
set clock_nets {}
dict for {clock pins} $sinks {
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set clock_nets [get_full_name $net] 1 }
    }
}
set file [open $out/clock_nets.txt w]
puts $file [join [dict keys $clock_nets] \n]
close $file
set arrivals [dict create signoff [lmap pin $endpoints { data_arrival $pin }]]
set launches [dict create signoff [lmap pin $startpoints { data_arrival $pin }]]
set slacks [dict create signoff [lmap item $ends { lindex $item 0 }]]

# Flow's extraction, scaled for the corner
source $corner_rc
corner_rc::read_spef $::env(CORRELATION_FLOW_SPEF) $out/flow_spef
report_timing_figures flow
dict set arrivals flow [lmap pin $endpoints { data_arrival $pin }]
dict set launches flow [lmap pin $startpoints { data_arrival $pin }]

# Estimates with a set of wire values
proc estimate {name} {
    global arrivals launches endpoints startpoints out
    foreach stage {placement global_routing} {
        set spef {}
        if {[info exists ::env(CORRELATION_WRITE_SPEF)] && $::env(CORRELATION_WRITE_SPEF)} {
            set spef [list -spef_file $out/${name}_$stage.spef]
        }
        estimate_parasitics -$stage {*}$spef
        dict set arrivals ${name}_$stage [lmap pin $endpoints { data_arrival $pin }]
        dict set launches ${name}_$stage [lmap pin $startpoints { data_arrival $pin }]
        report_timing_figures ${name}_$stage
    }
}

# Estimates with the kit's nominal values
source $::env(KIT_DIR)/setRC.tcl
estimate kit

# Estimates with the corner's scaled values, first without the fit factors
set fits {}
foreach name [array names ::env RC_*_FIT*] {
    dict set fits $name $::env($name)
    unset ::env($name)
}
source $corner_rc
estimate scaled
dict for {name value} $fits {
    set ::env($name) $value
}
puts "correlation: fit factors [expr {[dict size $fits] ? $fits : {none}}]"
source $corner_rc
estimate fitted

# Mean and largest of a list of errors
proc record_errors {name item errors} {
    set mean [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
    set largest 0.0
    foreach error $errors {
        if {abs($error) > abs($largest)} { set largest $error }
    }
    record $name ${item}_mean_error_ns [format %.4f $mean]
    record $name ${item}_largest_error_ns [format %.4f $largest]
}

# Arrival errors against the sign-off extraction, at the endpoint, at the startpoint (the launch
# clock for a register) and between the two
foreach name [dict keys $arrivals] {
    if {$name eq "signoff"} continue
    set ends_error {}
    set starts_error {}
    set data_error {}
    foreach end [dict get $arrivals $name] start [dict get $launches $name] \
            end_base [dict get $arrivals signoff] start_base [dict get $launches signoff] {
        lappend ends_error [expr {$end - $end_base}]
        lappend starts_error [expr {$start - $start_base}]
        lappend data_error [expr {($end - $start) - ($end_base - $start_base)}]
    }
    record_errors $name arrival $ends_error
    record_errors $name launch $starts_error
    record_errors $name data_path $data_error
}

# Arrivals per endpoint
set names [dict keys $arrivals]
set file [open $out/endpoints.csv w]
puts $file "endpoint,startpoint,signoff_slack_ns,[join [lmap name $names { string cat $name _arrival_ns }] ,],[join [lmap name $names { string cat $name _launch_ns }] ,]"
for {set index 0} {$index < [llength $endpoints]} {incr index} {
    set row [list [get_full_name [lindex $endpoints $index]] [get_full_name [lindex $startpoints $index]] \
                 [format %.4f [expr {[lindex $ends $index 0] * 1e9}]]]
    foreach name $names {
        lappend row [format %.4f [lindex [dict get $arrivals $name] $index]]
    }
    foreach name $names {
        lappend row [format %.4f [lindex [dict get $launches $name] $index]]
    }
    puts $file [join $row ,]
}
close $file
close $summary
puts "correlation: $tag done, $out/summary.csv"
