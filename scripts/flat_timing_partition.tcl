# Partition alone for flat timing

source [file join [file dirname [info script]] flat_timing_common.tcl]
set_thread_count $::env(FLAT_THREADS)
set out $::env(FLAT_OUT)

# Load the routed partition at one corner
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_db $::env(FLAT_CORR_ODB)

# Read the parasitics before the constraints, so that the port budgets follow the extracted
# tree, and again after them, because a load set by the SDC is timed wrongly until then
read_spef $::env(FLAT_CORR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_CORR_SDC)
read_spef $::env(FLAT_CORR_SPEF)
report_parasitic_annotation

puts [format "flat timing: partition alone, setup WNS %.3f ns, hold WNS %.3f ns" \
    [worst_slack -max] [worst_slack -min]]

# Write the slack at each port under its budget
set csv [open $out/partition.csv w]
puts $csv "port,direction,setup,hold"
set block [ord::get_db_block]
set clock_ports {}
foreach pair [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
    set port [lindex $pair 1]
    if {[[$block findBTerm [get_full_name $port]] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [get_property $port clocks]]} {
        lappend clock_ports $port
        continue
    }
    puts $csv [join [list [get_full_name $port] [get_property $port direction] \
        [flat_slack $port max] [flat_slack $port min]] ,]
}
close $csv
puts "flat timing: [llength [get_ports *]] ports, clock ports [lmap port $clock_ports {get_full_name $port}]"

# Write the clock's arrival and slew at the first cells of the tree, and the mean arrival at
# the registers, which the port budgets count from
set csv [open $out/clock_root.csv w]
puts $csv "port,pin,mean,early,late,slew_min_rise,slew_max_rise,slew_min_fall,slew_max_fall"
foreach port $clock_ports {
    set mean [mean_clock_arrival [get_property [lindex [get_property $port clocks] 0] name]]
    set net [get_nets -of_objects $port]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set row [list [get_full_name $port] [get_full_name $pin] [format %.4f $mean]]
        foreach property {arrival_min_rise arrival_max_rise slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
            lappend row [format %.4f [get_property $pin $property]]
        }
        puts $csv [join $row ,]
    }
}
close $csv
