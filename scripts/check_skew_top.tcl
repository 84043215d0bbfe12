# Clock arrivals at the top level

# Inputs
# SKEW_TOP_DB is the top's routed database with its partitions and SRAMs as macros, SKEW_TOP_SPEF
# the sign-off's extraction of it at the corner, SKEW_TOP_LIBS the Liberty files of that corner
# (cells, SRAM, partition view), SKEW_TOP_SDC the functional constraints. The arrivals go to
# SKEW_DATA for check_skew.tcl.
foreach name {SKEW_TOP_DB SKEW_TOP_SPEF SKEW_TOP_LIBS SKEW_TOP_SDC SKEW_CORNER SKEW_DATA} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_skew_top: $name is not set"
        exit 2
    }
}
set corner $::env(SKEW_CORNER)
set spef $::env(SKEW_TOP_SPEF)
foreach path [list $::env(SKEW_TOP_DB) $::env(SKEW_TOP_SDC) {*}$::env(SKEW_TOP_LIBS) $spef] {
    if {![file readable $path]} {
        puts "check_skew_top: cannot read $path"
        exit 2
    }
}
source [file join [file dirname [info script]] clock_common.tcl]

# Load the top at this corner with the sign-off's extraction
foreach lib $::env(SKEW_TOP_LIBS) {
    read_liberty $lib
}
read_db $::env(SKEW_TOP_DB)
read_spef $spef
set wires "$spef, C_UNIT [spef_cap_unit $spef]"
read_sdc $::env(SKEW_TOP_SDC)

# Count the buffers and inverters of the clock network, to tell a built tree from an ideal net.
# Clock gates of the RTL drive clocks too, before the tree as after it.
proc tree_cells {clock} {
    set cells {}
    set seen {}
    set frontier [lmap source [get_property $clock sources] { get_nets -of_objects $source }]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {![sta::is_clock $output]} continue
                set master [get_lib_cells -of_objects $cell]
                if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                    dict set cells [get_full_name $cell] 1
                }
                lappend frontier [get_nets -of_objects $output]
            }
        }
    }
    return [dict size $cells]
}
set clock [get_clocks core_clk]
set tree [tree_cells $clock]
check_annotation check_skew_top $clock $spef

# Time the tree once it is built, after reading the constraints again as the flow does
if {$tree} {
    set ::clock_tree_built 1
    read_sdc $::env(SKEW_TOP_SDC)
    foreach other [all_clocks] {
        if {![$other is_virtual]} { set_propagated_clock $other }
    }
    puts "check_skew_top: $corner corner, core_clk tree of $tree cells, wires $wires"
} else {
    puts "check_skew_top: $corner corner, core_clk has no tree, arrivals are ideal, wires $wires"
}

# Sort the clock pins: ordinary registers, SRAMs, partitions; clock gates are left out
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set partition_master swe_correlator
set registers {}
set register_of {}
set srams {}
set partitions {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {$master eq $sram_master} {
        dict set srams $name [dict create pin $pin]
        continue
    }
    if {$master eq $partition_master} {
        dict set partitions $name [dict create pin $pin]
        continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
    set time [clock_arrival core_clk $pin]
    if {$time eq ""} continue
    dict set registers [get_full_name $pin] $time
    dict set register_of $name [get_full_name $pin]
}

# Map the pins that a walk returns to the clock pins of ordinary registers
proc register_pins {pins} {
    global register_of registers
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {[dict exists $register_of $name]} {
            set clock_pin [dict get $register_of $name]
            dict set found $clock_pin [dict get $registers $clock_pin]
        }
    }
    return $found
}

# SRAMs: the clock pin and the registers that feed and read each
set sram_data {}
dict for {name entry} $srams {
    set cell [get_cells $name]
    set clock_pin [dict get $entry pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set inputs [lmap pin $inputs { expr {[sta::is_clock $pin] ? [continue] : $pin} }]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set feed [register_pins [get_fanin -to $inputs -startpoints_only]]
    set read [register_pins [get_fanout -from $outputs -endpoints_only]]
    dict set sram_data $name [dict create arrival [clock_arrival core_clk $clock_pin] feed $feed read $read]
}

# Partitions: the clock pin, its slew, and the top registers on the data ports
set partition_data {}
dict for {name entry} $partitions {
    set cell [get_cells $name]
    set clock_pin [dict get $entry pin]
    set data_inputs {}
    set data_outputs {}
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin name]
        if {[regexp {^(clk|rst_n|scan_.*|test_mode)$} $port]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend data_inputs $pin
        } else {
            lappend data_outputs $pin
        }
    }
    set neighbours [register_pins [concat \
        [get_fanin -to $data_inputs -startpoints_only] \
        [get_fanout -from $data_outputs -endpoints_only]]]
    # An ideal clock reaches the pin with no slew, whatever the estimate of the unbuffered net
    set slew [expr {$tree ? [get_property $clock_pin slew_max] : 0.0}]
    dict set partition_data $name [dict create arrival [clock_arrival core_clk $clock_pin] slew $slew neighbours $neighbours]
}

# Summary
set times [dict values $registers]
puts [format "check_skew_top: %d top registers, arrival %.3f to %.3f ns" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
dict for {name entry} $partition_data {
    puts [format "check_skew_top: %s/clk arrival %.3f ns, slew %.3f ns, %d top registers on its data ports" \
        $name [dict get $entry arrival] [dict get $entry slew] [dict size [dict get $entry neighbours]]]
}
dict for {name entry} $sram_data {
    puts [format "check_skew_top: %s clock arrival %.3f ns, fed by %d registers, read by %d" $name \
        [dict get $entry arrival] [dict size [dict get $entry feed]] [dict size [dict get $entry read]]]
}

# Write the arrivals for the comparison
set data [dict create corner $corner tree $tree wires $wires database $::env(SKEW_TOP_DB) \
    registers $registers srams $sram_data partitions $partition_data]
set file [open $::env(SKEW_DATA) w]
puts $file [list set top_arrivals $data]
close $file
puts "check_skew_top: arrivals written to $::env(SKEW_DATA)"
