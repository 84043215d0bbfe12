# Port timing, constraints and abstract of the routed top

set out [open $::env(CHECK_OUT) w]

# Read the abstract back and list its pins
if {$::env(CHECK_JOB) eq "lef"} {
    read_lef $::env(CHECK_TECH_LEF)
    read_lef $::env(CHECK_LEF)
    set master ""
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            if {[$candidate getName] eq $::env(CHECK_CELL)} { set master $candidate }
        }
    }
    if {$master eq ""} {
        puts "check views: no macro $::env(CHECK_CELL) in $::env(CHECK_LEF)"
        exit 1
    }
    puts $out "size\t[ord::dbu_to_microns [$master getWidth]]\t[ord::dbu_to_microns [$master getHeight]]"
    foreach term [$master getMTerms] {
        set layers {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        puts $out "pin\t[$term getName]\t[$term getIoType]\t[$term getSigType]\t[lsort -unique $layers]"
    }
    puts $out "end\t[llength [$master getMTerms]]"
    close $out
    puts "check views: [llength [$master getMTerms]] pins read back from $::env(CHECK_LEF)"
    exit 0
}

# Load the routed top at one corner, as the Liberty view was written
set ::clock_tree_built 1
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)
read_sdc $::env(STAGE_SDC)

# Give the worst slacks of a mode, to hold the written constraints to the project's own
if {$::env(CHECK_JOB) eq "sdc"} {
    set figures {}
    foreach side {max min} {
        foreach {scope arguments} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
            set worst ""
            foreach end [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [$end slack] < $worst} { set worst [$end slack] }
            }
            if {$worst ne ""} {
                set worst [format %.4f [expr {$worst * 1e9}]]
            }
            lappend figures "$side $scope $worst"
        }
    }
    puts $out [join $figures "\n"]
    close $out
    puts "check views: [join $figures {, }]"
    exit 0
}

# Set the conditions of the comparison
# The views leave clock uncertainty to the integrator, so it is taken out here too. A load set
# after the constraints is timed only once the parasitics are read again.
set slew $::env(CHECK_SLEW)
set load $::env(CHECK_LOAD)
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
read_spef $::env(STAGE_SPEF)
puts $out "condition\tslew\t$slew"
puts $out "condition\tload\t$load"
puts "check views: $::env(CHECK_CORNER) corner, input slew $slew ns, output load $load pF"

# List the ports
foreach port [get_ports *] {
    puts $out "port\t[get_full_name $port]\t[get_property $port direction]"
}

# Setup and hold at each input, from the port's edge to the capturing clock's edge
set rows 0
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]

    # Time a port that only a bound without clock latency covers against its capturing clock
    # A reset's bound holds inside the block, while the view can give the port only a check on the
    # capturing clock, so the check compares that and reports the bound apart.
    set clocked 0
    set bound 0.0
    set clocks {}
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end source_clk] ne "NULL"} {
            set clocked 1
        } elseif {[$end is_path_delay] && [$end target_clk] ne "NULL"} {
            lappend clocks [get_name [$end target_clk]]
            set start [lindex [$end points] 0]
            set used [expr {([$end data_arrival_time] - [$start arrival]) * 1e9}]
            set bound [expr {max($bound, $used + [$end target_clk_time] * 1e9 - [$end data_required_time] * 1e9)}]
            set limit [expr {[$end target_clk_time] * 1e9}]
        }
    }
    if {!$clocked && [llength $clocks]} {
        puts $out "bound\t$name\t[format %.6f $bound]\t[format %.6f $limit]"
        incr rows
        unset_path_exceptions -setup -from $port
        foreach clock [lsort -unique $clocks] {
            set_input_delay 0 -clock $clock $port
        }
    }
    foreach edge {rise fall} {
        foreach side {max min} {
            set worst [dict create]
            foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                if {![$end is_check] && ![$end is_path_delay]} continue
                if {[$end target_clk] eq "NULL"} {
                    puts $out "unclocked\t$name\t[get_full_name [$end pin]]"
                    incr rows
                    continue
                }
                set clock [get_name [$end target_clk]]
                set start [lindex [$end points] 0]
                set delay [expr {([$end data_arrival_time] - [$start arrival]) * 1e9}]
                set window [expr {([$end data_required_time] - [$end target_clk_time]) * 1e9}]
                set value [expr {$side eq "max" ? $delay - $window : $window - $delay}]
                if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
                    dict set worst $clock $value
                }
            }
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            dict for {clock value} $worst {
                puts $out "check\t$name\t$check\t$edge\t$clock\t[format %.6f $value]"
                incr rows
            }
        }
    }
}

# Clock to output, from the clock port's edge
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            set worst [dict create]
            foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                if {[$end source_clk] eq "NULL"} {
                    puts $out "unclocked\t$name\t[get_full_name [$end pin]]"
                    incr rows
                    continue
                }
                set clock [get_name [$end source_clk]]
                set value [expr {[$end data_arrival_time] * 1e9}]
                if {![dict exists $worst $clock]
                    || ($side eq "max" && $value > [dict get $worst $clock])
                    || ($side eq "min" && $value < [dict get $worst $clock])} {
                    dict set worst $clock $value
                }
            }
            dict for {clock value} $worst {
                puts $out "output\t$name\t$side\t$edge\t$clock\t[format %.6f $value]"
                incr rows
            }
        }
    }
}
puts $out "end\t$rows"
close $out
puts "check views: $rows port figures written to $::env(CHECK_OUT)"

# Read the view back in the timer
read_liberty $::env(CHECK_LIBERTY)
set pins [get_lib_pins swe_mapper_$::env(CHECK_CORNER)/swe_mapper/*]
puts "check views: $::env(CHECK_LIBERTY) reads back with [llength $pins] pins"
