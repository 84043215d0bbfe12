# swe_mapper repair on the routed top

# Load the routed top at both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(ECO_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_ODB)
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

source $::env(KIT_DIR)/setRC.tcl
set rules $::env(KIT_DIR)/IHP_rcx_patterns.rules
set_extraction_rules_file $rules
set_dont_use $::env(ECO_DONT_USE)

# Time on extracted wires
proc eco_report {label} {
    extract_parasitics -for_timing -ext_model_file $::rules
    puts [format "eco: %s, setup %.3f ns (%.3f ns total), hold %.3f ns" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
eco_report "routed"

# Arrival and slew of the rising clock edge at a pin, slow corner
proc clock_edge {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
    regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late
    return [list [expr {($early + $late) / 2.0}] [get_property $pin slew_max_rise]]
}

# Insertion delay of the partition's view for a slew at its clock pin
proc view_insertion {path slew} {
    set file [open $path]
    set text [read $file]
    close $file
    regexp {lu_table_template\s*\(\s*template_2\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"} $text -> index
    regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\s*\(\s*template_2\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> values
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    lassign [lrange $index $i-1 $i] x0 x1
    lassign [lrange $values $i-1 $i] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Registers of a partition against the top's mean, by the view's insertion
proc partition_offset {name} {
    lassign [clock_edge [get_pins $name/clk]] arrival slew
    set registers [expr {$arrival + [view_insertion $::env(ECO_PARTITION_LIB_SLOW) $slew]}]
    return [list [expr {$::top_mean - $registers}] $arrival $registers]
}

# Take the fill out
remove_fillers

# Delay the partitions' clock pins to the top's registers
# The tree builder left the outer partitions' registers about 0.2 ns ahead of the top's
# (u_corr0 at 2.06 ns against 2.24 to 2.42 ns, slow corner), beyond the 0.30 ns that the
# port budgets allow between registers across the boundary. Each pin's leaf driver sits in a
# port column, so a buffer beside the driver adds delay without a new long wire. Each round
# adds one buffer to every pin still early, routes and extracts again.
set top_arrivals [dict values [dict get [::clock_arrival::sinks core_clk] slow]]
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
puts [format "eco: top registers' mean clock arrival %.3f ns" $top_mean]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set round 1} {$round <= 3} {incr round} {
    set early {}
    foreach cell [get_cells -filter "ref_name == swe_correlator" *] {
        set name [get_full_name $cell]
        lassign [partition_offset $name] offset arrival registers
        puts [format "eco: round %d, %s clock pin %.3f ns, registers %.3f ns by the view, %.3f ns early" \
            $round $name $arrival $registers $offset]
        if {$offset > 0.06} { lappend early $name }
    }
    if {![llength $early]} break

    global_route -start_incremental
    foreach name $early {
        set pin [get_pins $name/clk]
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        set location [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
        insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pin \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt
    eco_report "round $round of clock balancing"
}

# Repair limits, setup and hold on extracted wires, routing each round
# The margins follow the sign-off's reading of the same database: on run 27 this session's
# extraction gave setup +0.620 ns and hold +0.071 ns where sign-off found +0.228 ns and +0.040 ns
# (max RC, nominal rules scaled). set_signoff_aim read -5.3 ns there, so it is left off.
repair_routed_timing -setup_margin 0.4 -hold_margin 0.05 -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $::env(ECO_REPORTS)/eco_repair_drc.rpt]
eco_report "repaired"

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(ECO_OUT).sdc
