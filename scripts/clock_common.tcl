# Clock targets and the partition's own tree

# Targets, in ns
# Registers that exchange data across the boundary stay within 300 ps of each other, as the
# port budgets of both levels count from the mean arrival and allow 300 ps around it.
set target_port 0.30
# Any top register against any register of a partition, and an SRAM against the registers that
# feed and read it, within 500 ps, the allowance for macros beside the registers.
set target_level 0.50
set target_sram 0.50
# The top's registers within 200 ps of each other, the bound that the tree builder is given.
set target_spread 0.20
# The latest register of either level by 2.8 ns at the slow corner: about 1.5 ns for the 4.9 mm
# of repeated clock wire from the west edge to the pins of P2 and P3, the partition's own 1.07 ns
# below its pin, and 0.2 ns for the leaves of the top's tree. The faster corners are held to the
# same figure, which they meet whenever the slow corner does.
set target_insertion 2.8

# Arrival of a clock's rising edge at a pin, midway between early and late. The timer's report
# is read rather than the pin's arrival properties, which leave out a latency set on the pin.
proc clock_arrival {clock pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} $clock]
    if {[regexp $pattern $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Capacitance unit of a SPEF, which tells the corner's scaling of the extraction
proc spef_cap_unit {path} {
    set file [open $path]
    set unit ""
    for {set line 0} {$line < 40 && [gets $file text] >= 0} {incr line} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> scale name]} {
            set unit "$scale $name"
            break
        }
    }
    close $file
    return $unit
}

# Output pins and source ports that drive a clock's nets, clock gates and inverters included
proc clock_drivers {clock} {
    set drivers {}
    set seen {}
    set frontier {}
    foreach source [get_property $clock sources] {
        dict set drivers [get_full_name $source] 1
        lappend frontier [get_nets -of_objects $source]
    }
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {![sta::is_clock $output]} continue
                dict set drivers [get_full_name $output] 1
                lappend frontier [get_nets -of_objects $output]
            }
        }
    }
    return $drivers
}

# Stop where the extraction does not fit the loaded layout. A driver with part of its net
# missing, or a clock driver with no parasitics, means another layout's SPEF; drivers without
# any parasitics elsewhere are unloaded pins (the partition's unused outputs).
proc check_annotation {who clock spef} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set section ""
    set unannotated {}
    set partial ""
    foreach line [split $text "\n"] {
        if {[regexp {^Found ([0-9]+) unannotated drivers} $line]} {
            set section none
        } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
            set section part
            set partial $count
        } elseif {$section eq "none" && [regexp {^\s+(\S+)} $line -> name]} {
            lappend unannotated $name
        }
    }
    if {$partial eq ""} {
        puts "$who: cannot read the parasitic annotation of [file tail $spef]"
        exit 2
    }
    if {$partial > 0} {
        puts "$who: $partial drivers have parasitics in part only, so $spef does not belong to this layout"
        exit 2
    }
    set drivers [clock_drivers $clock]
    foreach name $unannotated {
        if {[dict exists $drivers $name]} {
            puts "$who: clock driver $name has no parasitics in $spef"
            exit 2
        }
    }
    puts "$who: [file tail $spef] fits the layout, [llength $unannotated] unloaded drivers without parasitics"
}

# The partition's own tree, from its clock pin to each register
namespace eval partition_clock {
    variable registers {}
    variable port_registers {}
}

# Load the routed partition at one corner, and sort its registers; clock gates are left out
proc partition_clock::load {who libs db spef sdc} {
    variable registers
    variable port_registers
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $db
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [get_clocks clk]
    check_annotation $who [get_clocks clk] $spef

    set registers {}
    set register_of {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
        lappend registers $pin
        dict set register_of [get_full_name $cell] [get_full_name $pin]
    }

    # Registers at the data ports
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
    puts [format "%s: partition %s, %d registers, %d of them at data ports" \
        $who [[ord::get_db_block] getName] [llength $registers] [dict size $port_registers]]
}

# Insertion below the clock pin for the slew that the top gives the pin: min, mean and max over
# all registers, with the earliest and latest by name, and min and max over the port registers
proc partition_clock::insertion {slew} {
    variable registers
    variable port_registers
    set_input_transition $slew [get_ports clk]
    set times {}
    set ports {}
    foreach pin $registers {
        set time [clock_arrival clk $pin]
        if {$time eq ""} continue
        dict set times [get_full_name $pin] $time
        if {[dict exists $port_registers [get_full_name $pin]]} { lappend ports $time }
    }
    if {![dict size $times] || ![llength $ports]} {
        error "no arrival at the partition's registers"
    }
    set ranked [lsort -real -stride 2 -index 1 $times]
    set all [dict values $times]
    return [dict create min [lindex $ranked 1] max [lindex $ranked end] \
        mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] count [llength $all] \
        earliest [lindex $ranked 0] latest [lindex $ranked end-1] \
        port_min [tcl::mathfunc::min {*}$ports] port_max [tcl::mathfunc::max {*}$ports]]
}
