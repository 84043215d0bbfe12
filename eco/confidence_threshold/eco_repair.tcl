# Confidence threshold ECO: setup repair of the patch

# Load the ECO'd top at both corners, on extracted wires
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(ECO_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_REPAIR_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set ::env(RC_VIAS) lef
source $::env(PROJECT_ROOT)/flow/common/corner_rc.tcl
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]

# Next larger drive of a cell's own function, if the library has one
proc next_drive {name} {
    if {![regexp {^(.*)_(\d+)$} $name -> base drive]} { return "" }
    foreach larger {2 4 8} {
        if {$larger <= $drive} continue
        set master [[ord::get_db] findMaster ${base}_$larger]
        if {$master ne "NULL"} { return $master }
    }
    return ""
}

# Upsize the patch's cells on every path under the margin, and buffer the long wire of a cell
# that has no larger drive
# The repair leaves drive-1 patch gates on long wires where it stops early.
proc size_up_paths {margin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    set buffered 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst eq "NULL" || ![string match $::env(ECO_PREFIX)* [$inst getName]] || [$inst isDoNotTouch]} continue
            if {[[sta::sta_to_db_pin $pin] isInputSignal]} continue
            set master [next_drive [[$inst getMaster] getName]]
            if {$master ne ""} {
                $inst swapMaster $master
                incr count
                continue
            }
            set net [get_nets -of_objects $pin]
            lassign [$inst getLocation] x y
            set reach 0
            foreach iterm [[sta::sta_to_db_net $net] getITerms] {
                lassign [[$iterm getInst] getLocation] load_x load_y
                set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
            }
            if {$reach < $::env(ECO_REPAIR_REACH_UM) * $dbu} continue
            incr buffered
            insert_buffer -buffer_cell $::env(ECO_REPAIR_BUFFER) -net [get_full_name $net] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $::env(ECO_PREFIX)repair_$buffered -net_name $::env(ECO_PREFIX)repair_$buffered
        }
    }
    puts "eco repair: $count patch cells upsized and $buffered long wires buffered on paths under $margin ns"
}

proc report_slack {label} {
    extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES)
    puts [format "eco repair: %s, setup %.3f ns (%.3f ns total), hold %.3f ns" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
report_slack "after the patch"

# Hold every cell of the base layout where and as it is
# On release 1.3's base the register file and the regression's confidence registers stand
# 1.3 mm apart, so the patch between them spans long wires from drive-1 gates. Only the
# patch's cells and the buffers that the repair adds may change or move.
set held {}
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_PREFIX)* [$inst getName]]} continue
    if {[[$inst getMaster] isFiller]} continue
    lappend held [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setDoNotTouch 1
}
remove_fillers

# Only the nets of the patch's cells and of the cells that the repair adds or sizes are routed
# again; every other net keeps its wire (held_route.tcl)
source [file join [file dirname [info script]] held_route.tcl]
set base_insts [dict create]
foreach entry $held {
    dict set base_insts [[lindex $entry 0] getName] 1
}
proc patch_net {net} {
    foreach iterm [$net getITerms] {
        if {![dict exists $::base_insts [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

# The patch's registers, which keep the patched netlist's names, from the layout script's record
set added [dict create]
set record [open $::env(ECO_RECORD)]
foreach line [split [read $record] "\n"] {
    # names as the database holds them, escaped brackets and all
    if {[regexp {^added (\S+)} $line -> name]} { dict set added $name 1 }
}
close $record
if {![dict size $added]} { error "eco repair: $::env(ECO_RECORD) names no added cell" }

# The patch's registers drive the read-back of the register file 1.3 mm away, and the held route
# takes those nets round the base's wires, so that they came over the sign-off's 300 fF limit
# (run swe_mapper-signoff-7). The loads of a register's output that lie over
# ECO_REPAIR_REACH_UM away get a buffer of their own midway, once.
proc buffer_far_loads {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(ECO_REPAIR_REACH_UM) * $dbu}]
    set count 0
    foreach name [dict keys $::added] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set far {}
            set sum_x 0.0
            set sum_y 0.0
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                lassign [[$load getInst] getLocation] load_x load_y
                if {abs($load_x - $x) + abs($load_y - $y) < $reach} continue
                lappend far [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                set sum_x [expr {$sum_x + $load_x}]
                set sum_y [expr {$sum_y + $load_y}]
            }
            if {![llength $far]} continue
            incr count
            set mid_x [expr {($x + $sum_x / [llength $far]) / 2.0 / $dbu}]
            set mid_y [expr {($y + $sum_y / [llength $far]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $::env(ECO_REPAIR_BUFFER) -load_pins $far -location [list $mid_x $mid_y] \
                -buffer_name $::env(ECO_PREFIX)far_$count -net_name $::env(ECO_PREFIX)far_$count
        }
    }
    puts "eco repair: $count outputs of the patch's registers buffered toward loads over $::env(ECO_REPAIR_REACH_UM) um away"
}

# Repair setup with a margin, buffer the registers' far loads once, legalize the new and resized
# cells alone, route, extract again
# The base cells stay locked from the first edit of a round, since a buffer put in by location
# is legalized at once and can push its neighbours
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
    foreach entry $held {
        [lindex $entry 0] setPlacementStatus LOCKED
    }
    global_route -start_incremental
    if {$round == 1} { buffer_far_loads }
    repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN) -skip_pin_swap -skip_cell_moves -few_cells
    size_up_paths $::env(ECO_REPAIR_MARGIN)
    detailed_placement
    foreach entry $held {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $base_insts [$inst getName]] && ![[$inst getMaster] isFiller]} { lappend new_cells $inst }
    }
    held_route::hold patch_net $new_cells $::env(ECO_HOLD_MARGIN_UM) $::env(ECO_HOLD_FREE_LAYERS)
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_repair_drc.rpt
    held_route::release
    report_slack "round $round"
}
foreach entry $held {
    [lindex $entry 0] setDoNotTouch [lindex $entry 2]
}

# Fill and join the supplies
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_REPAIR_OUT).odb
write_sdc -no_timestamp $::env(ECO_REPAIR_OUT).sdc
