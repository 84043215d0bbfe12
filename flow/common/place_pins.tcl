# Pin placement from a pin order

proc pin_order_bits {block} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            dict lappend bits $base [list $index $name]
        } else {
            dict lappend bits $name [list 0 $name]
        }
    }
    return $bits
}

set block [ord::get_db_block]
set bits [pin_order_bits $block]

# PIN_EDGE: east, west, north or south; the order runs south to north or west to east
set edge $::env(PIN_EDGE)

# PIN_LAYER: layer of the pin shapes, a horizontal one for east and west
set layer $::env(PIN_LAYER)

# PIN_PITCH: distance between neighbouring pins, um
set pitch $::env(PIN_PITCH)

# PIN_CENTRE: the port placed at the middle of the edge
set centre_port $::env(PIN_CENTRE)

# Expand the order into slots
# PIN_ORDER_FILE: one port a line; a bus name stands for its bits, lowest first, and "gap N"
# leaves N pitches empty. Every signal port must be named.
set slots {}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^gap\s+(\d+)$} $line -> count]} {
        lappend slots {*}[lrepeat $count ""]
    } elseif {[dict exists $bits $line]} {
        foreach bit [lsort -integer -index 0 [dict get $bits $line]] {
            lappend slots [lindex $bit 1]
        }
        dict unset bits $line
    } elseif {[$block findBTerm $line] ne "NULL"} {
        lappend slots $line
        regexp {^(.*)\[(\d+)\]$} $line -> base index
        set rest [lsearch -all -inline -not -exact -index 1 [dict get $bits $base] $line]
        if {[llength $rest]} { dict set bits $base $rest } else { dict unset bits $base }
    } else {
        close $file
        error "pin order: $line is no port of [$block getName]"
    }
}
close $file
if {[dict size $bits]} {
    error "pin order: no place for [dict keys $bits]"
}

# Centre the column on the named port
set centre_slot [lsearch -exact $slots $centre_port]
if {$centre_slot < 0} {
    error "pin order: centre port $centre_port is not in the order"
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x_low [expr {[$die xMin] / double($dbu)}]
set x_high [expr {[$die xMax] / double($dbu)}]
set y_low [expr {[$die yMin] / double($dbu)}]
set y_high [expr {[$die yMax] / double($dbu)}]
if {$edge in {east west}} {
    set middle [expr {($y_low + $y_high) / 2}]
    set first [expr {$middle - $centre_slot * $pitch}]
    set last [expr {$first + ([llength $slots] - 1) * $pitch}]
    if {$first < $y_low + $pitch || $last > $y_high - $pitch} {
        error "pin order: column from $first to $last um leaves the $edge edge"
    }
} else {
    set middle [expr {($x_low + $x_high) / 2}]
    set first [expr {$middle - $centre_slot * $pitch}]
    set last [expr {$first + ([llength $slots] - 1) * $pitch}]
    if {$first < $x_low + $pitch || $last > $x_high - $pitch} {
        error "pin order: row from $first to $last um leaves the $edge edge"
    }
}

# Place each pin, fixed
set placed 0
set position $first
foreach name $slots {
    if {$name ne ""} {
        switch $edge {
            east  { set location [list $x_high $position] }
            west  { set location [list $x_low $position] }
            north { set location [list $position $y_high] }
            south { set location [list $position $y_low] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr placed
    }
    set position [expr {$position + $pitch}]
}
puts "pin order: $placed pins on the $edge edge from [format %.2f $first] to [format %.2f $last] um, $centre_port at [format %.2f $middle] um"
