# Clock insertion delay of the routed top

foreach name {CLOCK_DEF CLOCK_LEFS CLOCK_LIBS CLOCK_SPEF CLOCK_SDC CLOCK_CORNER CLOCK_OUT CLOCK_DATA} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock insertion: $name is not set"
        exit 2
    }
}
foreach path [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDC) {*}$::env(CLOCK_LEFS) {*}$::env(CLOCK_LIBS)] {
    if {![file readable $path]} {
        puts "clock insertion: cannot read $path"
        exit 2
    }
}
source [file join [file dirname [info script]] clock_common.tcl]
set corner $::env(CLOCK_CORNER)
set partition [expr {[info exists ::env(CLOCK_PARTITION)] ? $::env(CLOCK_PARTITION) : "swe_correlator"}]
set macros [expr {[info exists ::env(CLOCK_MACROS)] ? $::env(CLOCK_MACROS) : "RM_*"}]

# Load the routed top with its extracted wires
# The DEF holds the antenna diodes that the netlist leaves out, and the SPEF loads them.
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
set first 1
foreach lef $::env(CLOCK_LEFS) {
    if {$first} { read_lef -tech -library $lef } else { read_lef -library $lef }
    set first 0
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# Time the built tree, as the sign-off does
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $::env(CLOCK_SPEF)
check_annotation "clock insertion" [get_clocks core_clk] $::env(CLOCK_SPEF)

# Sort the clock pins of each clock into registers, macros and partitions
# Clock gates drive the tree further, so they count as no sink, as in the sign-off.
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $partition || [string match $macros $master]} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_property $clock name] [list register $pin]
    }
}

# Find the macros' and partitions' clock pins by instance
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq $partition} {
        set kind partition
    } elseif {[string match $macros $master]} {
        set kind macro
    } else {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![sta::is_clock $pin]} continue
        foreach clock [get_property $pin clocks] {
            dict lappend sinks [get_property $clock name] [list $kind $pin]
        }
    }
}
if {![dict size $sinks]} {
    puts "clock insertion: no clock reaches a register"
    exit 1
}

# Write the spread of each kind of sink
set out [open $::env(CLOCK_OUT) w]
puts $out "corner,clock,sinks,count,min_ns,mean_ns,max_ns,earliest,latest"
set failed 0
set found {}
foreach clock [lsort [dict keys $sinks]] {
    foreach kind {register macro partition} {
        set times {}
        set names {}
        foreach sink [dict get $sinks $clock] {
            lassign $sink sink_kind pin
            if {$sink_kind ne $kind} continue
            set name [get_full_name $pin]
            if {[dict exists $names $name]} continue
            set time [clock_arrival $clock $pin]
            if {$time eq ""} {
                puts "clock insertion: no arrival at $name"
                set failed 1
                continue
            }
            dict set names $name $time
        }
        if {![dict size $names]} continue
        set ranked [lsort -real -stride 2 -index 1 $names]
        set times [dict values $names]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set row [list $corner $clock $kind [llength $times] \
            [format %.3f [lindex $ranked 1]] [format %.3f $mean] [format %.3f [lindex $ranked end]] \
            [lindex $ranked 0] [lindex $ranked end-1]]
        puts $out [join $row ,]
        puts [format "clock insertion: %s %s, %d %s pins, %.3f to %.3f ns, mean %.3f ns" \
            $corner $clock [llength $times] $kind [lindex $ranked 1] [lindex $ranked end] $mean]
        dict set found $clock $kind $ranked
    }
}
close $out

# Hand the partitions' clock pins, with the slew there, and the latest top register to the
# partition's session, which adds the partition's own tree
if {![dict exists $found core_clk register] || ![dict exists $found core_clk partition]} {
    puts "clock insertion: core_clk reaches no top register or no partition"
    exit 1
}
set partitions {}
foreach {name time} [dict get $found core_clk partition] {
    set instance [file dirname $name]
    dict set partitions $instance [dict create arrival $time slew [get_property [get_pins $name] slew_max]]
}
set registers [dict get $found core_clk register]
set data [dict create corner $corner spef $::env(CLOCK_SPEF) partitions $partitions \
    latest [lindex $registers end] latest_name [lindex $registers end-1] \
    count [expr {[llength $registers] / 2}] csv $::env(CLOCK_OUT)]
set file [open $::env(CLOCK_DATA) w]
puts $file [list set top_clock $data]
close $file
if {$failed} {
    puts "clock insertion: $corner FAIL, a clock pin has no arrival"
    exit 1
}
puts "clock insertion: $corner written to $::env(CLOCK_OUT)"
