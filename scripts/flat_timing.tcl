# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_timing_common.tcl]
set_thread_count $::env(FLAT_THREADS)
set out $::env(FLAT_OUT)
set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set failed 0

# Link the top with the partition's routed netlist
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_CORR_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP_NAME)

set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(FLAT_CORR_NAME)" *] {get_full_name $cell}]]
if {![llength $instances]} {
    puts "flat timing: no instance of $::env(FLAT_CORR_NAME) in the top"
    exit 1
}

# Give each instance its own partition parasitics, or the file named for it in FLAT_CORR_SPEF_AT
set instance_spef [dict create]
foreach instance $instances {
    dict set instance_spef $instance $::env(FLAT_CORR_SPEF)
}
if {[info exists ::env(FLAT_CORR_SPEF_AT)]} {
    dict for {instance path} $::env(FLAT_CORR_SPEF_AT) {
        if {![dict exists $instance_spef $instance]} {
            puts "flat timing: FLAT_CORR_SPEF_AT names $instance, which is no partition instance"
            exit 1
        }
        dict set instance_spef $instance $path
    }
}
dict for {instance path} $instance_spef {
    puts "flat timing: $instance parasitics from $path"
}

proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    dict for {instance path} $::instance_spef {
        read_spef -path $instance $path
    }
}

# Read the parasitics before the constraints, so that the port budgets follow the extracted
# tree, and again after them, because a load set by the SDC is timed wrongly until then
read_parasitics
set ::clock_tree_built $::env(FLAT_TOP_TREE)
read_sdc $::env(FLAT_TOP_SDC)
read_parasitics

# Stand in for the top's clock tree while the top is only placed. Each partition's tree starts
# at its first buffer, with the slew that the partition alone sees there, and the top's ideal
# registers and port delays get a latency that lines them up with the mean arrival at the
# partition's registers. That is the balance that the port budgets count from, and it is how
# the partition's Liberty view is timed under an ideal clock. Defining the clock anew on those
# buffers keeps its uncertainty and the port delays, which refer to it.
if {!$::env(FLAT_TOP_TREE)} {
    set roots_of [dict create]
    foreach root [flat_read_csv $out/clock_root.csv] {
        set pins [get_pins [lmap instance $instances {string cat $instance / [dict get $root pin]}]]
        foreach edge {rise fall} {
            foreach side {min max} {
                set_assigned_transition -$edge -$side [dict get $root slew_${side}_$edge] $pins
            }
        }
        dict lappend roots_of [dict get $root port] {*}$pins
        dict set latency_of [dict get $root port] \
            [expr {[dict get $root mean] - ([dict get $root early] + [dict get $root late]) / 2}]
    }
    dict for {port roots} $roots_of {
        set clock [lindex [get_property [get_pins [lindex $instances 0]/$port] clocks] 0]
        set name [get_property $clock name]
        set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
        create_clock -name $name -period [get_property $clock period] -waveform $waveform \
            [concat [get_property $clock sources] $roots]
        set_propagated_clock $roots
        set_clock_latency [dict get $latency_of $port] [get_clocks $name]
        puts [format "flat timing: %s starts at %d partition tree roots, top registers ideal at %.3f ns" \
            $name [llength $roots] [dict get $latency_of $port]]
    }
}

# Check the parasitics: every driver of a timed net must be annotated
report_parasitic_annotation -report_unannotated > $out/unannotated.rpt
set open_drivers {}
set untimed 0
set file [open $out/unannotated.rpt]
while {[gets $file line] >= 0} {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        lappend open_drivers $name
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    set arrival [get_property $driver arrival_max]
    set timed [expr {[string is double -strict $arrival] && abs($arrival) < 1e6}]
    if {$timed && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend open_drivers $name
    } else {
        incr untimed
    }
}
close $file
puts "flat timing: [llength $open_drivers] timed nets without parasitics, $untimed constant or unloaded ones left out"
if {[llength $open_drivers]} {
    puts "flat timing: FAIL nets without parasitics, first [lrange $open_drivers 0 9]"
    set failed 1
}

# Whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# Name each path group, because a report of all groups left the redefined clock's group empty
file delete $out/setup_ends.rpt $out/hold_ends.rpt
foreach group [sta::path_group_names] {
    report_checks -path_delay max -path_group $group -group_path_count 20 -format end -digits 3 >> $out/setup_ends.rpt
    report_checks -path_delay min -path_group $group -group_path_count 20 -format end -digits 3 >> $out/hold_ends.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $out/hold.rpt

# Compare each partition port with its budgeted slack
set alone [dict create]
foreach row [flat_read_csv $out/partition.csv] {
    dict set alone [dict get $row port] $row
}
set top [dict create]
foreach row [flat_read_csv $out/top.csv] {
    dict set top [dict get $row instance]/[dict get $row port] $row
}

proc judge {alone flat} {
    if {$flat eq ""} {
        return none
    }
    if {$alone ne "" && $alone >= 0 && $flat < 0} {
        return finding
    }
    if {$alone ne "" && $flat < $alone} {
        return worse
    }
    return ok
}

set worse 0
set findings {}
set over {}
file mkdir $out/ports
foreach instance $instances {
    set csv [open $out/ports/$instance.csv w]
    puts $csv "port,direction,setup_alone,setup_top,setup_flat,setup_result,hold_alone,hold_top,hold_flat,hold_result"
    dict for {port row} $alone {
        set pin [get_pins $instance/$port]
        set line [list $port [dict get $row direction]]
        set port_worse 0
        foreach {side property} {setup max hold min} {
            set budget [dict get $row $side]
            set from_top ""
            if {[dict exists $top $instance/$port]} {
                set from_top [dict get $top $instance/$port $side]
            }
            set flat [flat_slack $pin $property]
            set result [judge $budget $flat]
            lappend line $budget $from_top $flat $result
            if {$result in {worse finding}} {
                set port_worse 1
                lappend over [list $instance/$port $side]
            }
            if {$result eq "finding"} {
                lappend findings [list $instance/$port $side $budget $flat]
            }
        }
        incr worse $port_worse
        puts $csv [join $line ,]
    }
    close $csv
}

# Keep the worst flat path through each port that fails only flat
set report [open $out/findings.rpt w]
close $report
foreach finding $findings {
    lassign $finding name side budget flat
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    report_checks -path_delay $delay -through [get_pins $name] -fields {slew cap fanout} \
        -format full_clock_expanded -digits 3 >> $out/findings.rpt
}

# Keep the worst flat path through each port that is worse flat than budgeted, which shows
# where the top takes more than its side of the budget
set report [open $out/over.rpt w]
close $report
foreach item $over {
    lassign $item name side
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    report_checks -path_delay $delay -through [get_pins $name] -fields {slew cap fanout} \
        -format full_clock_expanded -digits 3 >> $out/over.rpt
}

puts [format "flat timing: %s setup WNS %.3f ns (TNS %.3f), hold WNS %.3f ns (TNS %.3f), %d ports worse flat than budgeted" \
    $label $setup_wns $setup_tns $hold_wns $hold_tns $worse]
foreach finding $findings {
    lassign $finding name side budget flat
    puts "flat timing: finding $name $side, $budget ns alone and $flat ns flat"
}
set finding_ports [lsort -unique [lmap finding $findings {lindex $finding 0}]]
puts "flat timing: [llength $finding_ports] ports pass alone and fail flat, tables in $out/ports"

if {$setup_wns < 0 || $hold_wns < 0 || [llength $findings] || $failed} {
    puts "flat timing: $label FAIL"
    exit 1
}
puts "flat timing: $label PASS"
