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
set rules $::env(ECO_RULES)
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

# Buffer the long wires
# The sign-off's timer degrades slew along a long resistive wire far more than this session's:
# on run 28 a read-data wire of 1.77 mm reached its sink at 2.56 ns where this session read
# 1.53 ns, and missed setup and the slew limit there. Wires over 1.5 mm are split first; at
# 1 mm the 1,294 buffers cost this session's setup 1.3 ns that its repair did not win back. The
# SRAMs' read-data nets are held, because their outputs' capacitance limit is broken by any load
# and a buffer there only adds delay to the read path.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
            $net setDoNotTouch 1
            lappend held_nets $net
            break
        }
    }
}
puts "eco: [llength $held_nets] SRAM read-data nets held while long wires are buffered"
global_route -start_incremental
repair_design -max_wire_length 1500 -slew_margin 5 -cap_margin 5
detailed_placement
global_route -end_incremental
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_route -output_drc $::env(ECO_REPORTS)/eco_wire_drc.rpt
eco_report "long wires buffered"

# Repair limits, setup and hold on extracted wires, routing each round
# The rules' capacitance is scaled as the sign-off's slow corner scales it. With the nominal
# rules this session read run 28 at setup +0.544 ns where the sign-off found -0.176 ns, on the
# long read-data wires, and missed three pins over their slew or capacitance limit; a setup
# margin of 0.85 ns then still left -0.057 ns, because the repair chose by its own worst paths.
# Hold is read with the same scaled rules, which the fast corner's 0.88 makes optimistic, so it
# keeps a wider margin. set_signoff_aim read -5.3 ns on run 27, so it is left off.
repair_routed_timing -setup_margin 0.15 -hold_margin 0.08 -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin 5 -cap_margin 5] \
    -route_args [list -output_drc $::env(ECO_REPORTS)/eco_repair_drc.rpt]
eco_report "repaired"

# Fill and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(ECO_OUT).sdc
