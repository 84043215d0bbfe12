# swe_mapper pin placement

source $::env(SWE_FLOW_DIR)/geometry.tcl

# Expand an edge's pin order into port bits, a bus lowest bit first
proc swe::pin_order {block path} {
    set ports {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^$line\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
                lappend bits [list $index [$bterm getName]]
            }
        }
        if {[llength $bits]} {
            foreach bit [lsort -integer -index 0 $bits] { lappend ports [lindex $bit 1] }
        } elseif {[$block findBTerm $line] ne "NULL"} {
            lappend ports $line
        } else {
            close $file
            error "pins: $line in [file tail $path] is no port"
        }
    }
    close $file
    return $ports
}

# Place each edge's ports at a fixed pitch, centred on its span
# North and south take the centre column of the bank array, over the writer and the
# regression, and the west edge the middle of the core height.
set block [ord::get_db_block]
set centre_column [expr {$swe::x_c + $swe::sram_width / 2}]
set core_middle [expr {$swe::core_y + $swe::core_height / 2}]
set placed 0
foreach {edge layer pitch middle} [list \
    north Metal4 10.08 $centre_column \
    south Metal4 20.16 $centre_column \
    west Metal5 8.40 $core_middle] {
    set ports [swe::pin_order $block $::env(SWE_FLOW_DIR)/pins_$edge.txt]
    set first [expr {$middle - ([llength $ports] - 1) * $pitch / 2}]
    set first [expr {round($first / $pitch) * $pitch}]
    set position $first
    foreach port $ports {
        switch $edge {
            north { set location [list $position $swe::die_height] }
            south { set location [list $position 0] }
            west { set location [list 0 $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
        incr placed
    }
    puts [format "pins: %d on the %s edge, %s, from %.2f to %.2f um" [llength $ports] $edge $layer \
        $first [expr {$position - $pitch}]]
}

# Every port must be in a pin order
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "pins: the pin orders place $placed of $ports ports"
}
