# Top with partition views for flat timing

source [file join [file dirname [info script]] flat_timing_common.tcl]
set_thread_count $::env(FLAT_THREADS)
set out $::env(FLAT_OUT)
set top_spef $::env(FLAT_TOP_SPEF)

# Load the top at one corner, with each partition as its Liberty view
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Estimate the wires of a placed top, and keep them for the flat session
if {$::env(FLAT_TOP_ODB) ne ""} {
    read_db $::env(FLAT_TOP_ODB)
    source $::env(PROJECT_ROOT)/flow/common/corner_rc.tcl
    estimate_parasitics -placement -spef_file $top_spef
    puts "flat timing: top wires estimated from the placement into $top_spef"
} else {
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design $::env(FLAT_TOP_NAME)
    read_spef $top_spef
}

# Read the constraints, then the parasitics again, because a load set by the SDC is timed
# wrongly until then
set ::clock_tree_built $::env(FLAT_TOP_TREE)
read_sdc $::env(FLAT_TOP_SDC)
read_spef $top_spef
report_parasitic_annotation

puts [format "flat timing: top with partition views, setup WNS %.3f ns, hold WNS %.3f ns" \
    [worst_slack -max] [worst_slack -min]]

# Write the slack at each partition pin
set instances [get_cells -filter "ref_name == $::env(FLAT_CORR_NAME)" *]
if {![llength $instances]} {
    puts "flat timing: no instance of $::env(FLAT_CORR_NAME) in the top"
    exit 1
}
set csv [open $out/top.csv w]
puts $csv "instance,port,setup,hold"
foreach instance [lsort -dictionary [lmap cell $instances {get_full_name $cell}]] {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        puts $csv [join [list $instance [get_property $pin name] [flat_slack $pin max] [flat_slack $pin min]] ,]
    }
}
close $csv
puts "flat timing: top pins of [llength $instances] partition instances written"
