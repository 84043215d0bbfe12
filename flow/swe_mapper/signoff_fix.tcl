# swe_mapper repair of the sign-off's last misses

# Load the repaired top and the list that the sign-off's timing gave
foreach lib $::env(FIX_LIBS) {
    read_liberty $lib
}
read_db $::env(FIX_ODB)
read_sdc $::env(FIX_SDC)
set_thread_count $::env(FIX_THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(FIX_LIST)]
set lines [split [read $file] "\n"]
close $file

# Next larger drive of a cell's own function, if the library has one
proc next_drive {name} {
    if {![regexp {^(.*)_(\d+)$} $name -> base drive]} { return "" }
    foreach larger {2 4 8 16} {
        if {$larger <= $drive} continue
        set master [[ord::get_db] findMaster ${base}_$larger]
        if {$master ne "NULL"} { return $master }
    }
    return ""
}

remove_fillers
global_route -start_incremental

# Upsize every cell on a path that misses setup
# The sign-off reads slew along long wires as much worse than the flow's own timer, so these
# paths look met to the repair stage and keep their smallest drives. A buffer or inverter on
# such a path mostly drives a long wire, so it goes straight to a drive of 8.
set resized 0
set buffered 0
foreach line $lines {
    if {[lindex $line 0] ne "path"} continue
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
        error "signoff fix: no instance [lindex $line 1]"
    }
    set name [[$inst getMaster] getName]
    set master [next_drive $name]
    if {[regexp {^sg13g2_(buf|inv)_([124])$} $name -> kind drive]} {
        set master [$db findMaster sg13g2_${kind}_8]
    }
    if {$master eq "" || $master eq "NULL"} continue
    $inst swapMaster $master
    incr resized
}

# Split the wire into each pin over its slew limit, halfway from its driver
foreach line $lines {
    if {[lindex $line 0] ne "limit"} continue
    lassign $line kind pin_name limit
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$limit eq "max_capacitance" || [$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master [next_drive [[$inst getMaster] getName]]
        if {$master ne ""} {
            $inst swapMaster $master
            incr resized
        }
        continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x1 y1
    lassign [[$iterm getInst] getLocation] x2 y2
    incr buffered
    insert_buffer -buffer_cell $::env(FIX_BUFFER) -load_pins $pin \
        -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
        -buffer_name signoff_fix_$buffered -net_name signoff_fix_$buffered
}
# Delay each register input under the hold margin by a buffer beside it
# These are short paths between registers of different branches, such as a scan input, where
# the sign-off's fast corner reads less hold slack than the repair stage did.
set delayed 0
foreach line $lines {
    if {[lindex $line 0] ne "hold"} continue
    set pin [get_pins [lindex $line 1]]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr delayed
    insert_buffer -buffer_cell $::env(FIX_HOLD_BUFFER) -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name signoff_hold_$delayed -net_name signoff_hold_$delayed
}
puts "signoff fix: $resized cells upsized, $buffered buffers inserted, $delayed register inputs delayed for hold"

# Legalize, route the changed nets, fill
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(FIX_REPORTS)/signoff_fix_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(FIX_OUT).odb
write_sdc -no_timestamp $::env(FIX_OUT).sdc
