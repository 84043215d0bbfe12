# swe_mapper floorplan geometry

namespace eval swe {}

proc swe::setting {name} {
    if {![info exists ::env($name)]} {
        error "geometry: $name is not set; config.mk sets it"
    }
    return $::env($name)
}

proc swe::lef_size {path macro} {
    set file [open $path]
    set text [read $file]
    close $file
    set pattern "MACRO\\s+$macro\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)"
    if {![regexp $pattern $text -> width height]} {
        error "geometry: no SIZE for $macro in $path"
    }
    return [list $width $height]
}

# Snap up to a grid
proc swe::snap {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Inputs, in microns
# This file also runs in tclsh, where make asks it for the outline, so it reads the macros'
# sizes from their LEF files rather than from a database.
set swe::site_width 0.48
set swe::row_height 3.78
lassign [swe::lef_size [swe::setting SWE_SRAM_LEF] RM_IHPSG13_1P_256x64_c2_bm_bist] \
    swe::sram_width swe::sram_height
lassign [swe::lef_size [swe::setting SWE_PARTITION_LEF] swe_correlator] \
    swe::partition_width swe::partition_height
set swe::edge [swe::snap [swe::setting SWE_EDGE_MARGIN] $swe::site_width]
set swe::edge_y [swe::snap [swe::setting SWE_EDGE_MARGIN] $swe::row_height]
set swe::plain [swe::setting SWE_PLAIN_CHANNEL]
set swe::gap [swe::setting SWE_COLUMN_GAP]
lassign [swe::setting SWE_CHANNEL_HEIGHTS] swe::channel(A) swe::channel(B) swe::channel(C)
set swe::back_gap [swe::setting SWE_BACK_GAP]
lassign [swe::setting SWE_PIN_HALO] swe::halo(A) swe::halo(B) swe::halo(C)
set swe::port_west [swe::setting SWE_PORT_COLUMN_WEST]
set swe::port_east [swe::setting SWE_PORT_COLUMN_EAST]

# Columns from west to east
set swe::x_p0 $swe::edge
set swe::x_p1 [swe::snap [expr {$swe::x_p0 + $swe::partition_width + $swe::plain}] $swe::site_width]
set swe::x_port_west [swe::snap [expr {$swe::x_p1 + $swe::partition_width + $swe::plain}] $swe::site_width]
set swe::x_w [swe::snap [expr {$swe::x_port_west + $swe::port_west}] $swe::site_width]
set swe::x_c [swe::snap [expr {$swe::x_w + $swe::sram_width + $swe::gap}] $swe::site_width]
set swe::x_e [swe::snap [expr {$swe::x_c + $swe::sram_width + $swe::gap}] $swe::site_width]
set swe::x_port_east [swe::snap [expr {$swe::x_e + $swe::sram_width}] $swe::site_width]
set swe::x_p2 [swe::snap [expr {$swe::x_port_east + $swe::port_east + $swe::plain}] $swe::site_width]
set swe::x_p3 [swe::snap [expr {$swe::x_p2 + $swe::partition_width + $swe::plain}] $swe::site_width]
set swe::die_width [swe::snap [expr {$swe::x_p3 + $swe::partition_width + $swe::edge}] $swe::site_width]

# Height: the taller of the partitions and the bank array, in whole rows
set swe::array_height [expr {6 * $swe::sram_height + $swe::channel(A) + $swe::channel(B) + $swe::channel(C) \
    + 2 * $swe::back_gap}]
set swe::core_height [swe::snap [expr {max($swe::partition_height, $swe::array_height)}] $swe::row_height]
set swe::core_y $swe::edge_y
set swe::die_height [expr {$swe::core_height + 2 * $swe::edge_y}]
set swe::core_top [expr {$swe::core_y + $swe::core_height}]
set swe::partition_y [swe::snap [expr {$swe::core_y + ($swe::core_height - $swe::partition_height) / 2}] $swe::row_height]

# Rows of the bank array from north to south, pairs facing across channels A, B and C
# Rows 2 and 3, and rows 4 and 5, stand back to back. Each SRAM's NWell reaches its far edge,
# and the kit asks for 1.8 um of PWell between NWells that it can't prove to share a net, so
# these rows keep a gap of their own.
set swe::array_top [expr {$swe::core_y + ($swe::core_height + $swe::array_height) / 2}]
set swe::array_bottom [expr {$swe::array_top - $swe::array_height}]
set y $swe::array_top
foreach row {1 2 3 4 5 6} step [list 0 $swe::channel(A) $swe::back_gap $swe::channel(B) $swe::back_gap $swe::channel(C)] {
    set y [expr {$y - $step - $swe::sram_height}]
    set swe::row_y($row) $y
}
set swe::row_orient(1) R0
set swe::row_orient(2) MX
set swe::row_orient(3) R0
set swe::row_orient(4) MX
set swe::row_orient(5) R0
set swe::row_orient(6) MX

# Pin edges against the global router's grid
# A row whose pin edge lies just past a gcell line leaves the gcell that holds its pins almost
# wholly over the SRAM, where Metal2 and Metal3 have no tracks, so every pin of the row overflows
# there. Such a row is moved toward its channel until its pins lie 0.4 um inside a gcell that is
# otherwise free of the SRAM.
set swe::gcell [swe::setting SWE_ROUTE_GCELL]
foreach row {1 2 3 4 5 6} {
    if {$swe::row_orient($row) eq "R0"} {
        set edge $swe::row_y($row)
        set outside [expr {$edge - $swe::gcell * floor($edge / $swe::gcell)}]
        if {$outside < $swe::gcell / 2} {
            set swe::row_y($row) [expr {round(($edge - $outside - 0.4) * 100) / 100.0}]
        }
    } else {
        set edge [expr {$swe::row_y($row) + $swe::sram_height}]
        set outside [expr {$swe::gcell * ceil($edge / $swe::gcell) - $edge}]
        if {$outside < $swe::gcell / 2} {
            set swe::row_y($row) [expr {round(($swe::row_y($row) + $outside + 0.4) * 100) / 100.0}]
        }
    }
}
foreach upper {2 4} {
    set lower [expr {$upper + 1}]
    set gap [expr {$swe::row_y($upper) - $swe::row_y($lower) - $swe::sram_height}]
    if {$gap < $swe::back_gap - 1e-6} {
        error "geometry: rows $upper and $lower stand [format %.2f $gap] um apart, under $swe::back_gap"
    }
    set swe::row_gap($upper) $gap
}
set swe::row_channel(1) A
set swe::row_channel(2) A
set swe::row_channel(3) B
set swe::row_channel(4) B
set swe::row_channel(5) C
set swe::row_channel(6) C
set swe::column_x(W) $swe::x_w
set swe::column_x(C) $swe::x_c
set swe::column_x(E) $swe::x_e

# Channels: from the pin edge of the row above to the pin edge of the row below
foreach channel {A B C} upper {1 3 5} lower {2 4 6} {
    set swe::channel_box($channel) [list $swe::x_w [expr {$swe::row_y($lower) + $swe::sram_height}] \
        $swe::x_port_east $swe::row_y($upper)]
}

# Bank placement
# Slots 0 to 5 take the W and E columns, west half in W and east half in E, and run through the
# channels A, B, C, A, B, C from the north. Slot 6 fills C rows 3 and 4, which face channel B,
# and slot 7 C rows 2 and 5. A row's pixels read slots r-1, r and r+1 together, so three
# consecutive slots face three different channels wherever the ring allows it.
array set swe::bank_site {
    0 {W 1}  1 {E 1}
    6 {W 2}  7 {E 2}
    2 {W 3}  3 {E 3}
    8 {W 4}  9 {E 4}
    4 {W 5}  5 {E 5}
    10 {W 6} 11 {E 6}
    14 {C 2} 15 {C 5}
    12 {C 3} 13 {C 4}
}

# Partitions: name, origin x and orientation, pin edges facing the array
array set swe::partition_site [list \
    u_corr0 [list $swe::x_p0 R0] \
    u_corr1 [list $swe::x_p1 R0] \
    u_corr2 [list $swe::x_p2 MY] \
    u_corr3 [list $swe::x_p3 MY]]

# Logic slots of the centre column and the port columns
set swe::slot_box(writer) [list $swe::x_c [expr {$swe::row_y(1)}] \
    [expr {$swe::x_c + $swe::sram_width}] $swe::core_top]
set swe::slot_box(regression) [list $swe::x_c $swe::core_y \
    [expr {$swe::x_c + $swe::sram_width}] [expr {$swe::row_y(6) + $swe::sram_height}]]
set swe::slot_box(port_west) [list $swe::x_port_west $swe::core_y $swe::x_w $swe::core_top]
set swe::slot_box(port_east) [list $swe::x_port_east $swe::core_y \
    [expr {$swe::x_port_east + $swe::port_east}] $swe::core_top]

# Keep-out boxes: plain channels, column gaps, pin-escape halos, and the margins that the array
# and the partitions leave in the core height
set swe::keepout {}
foreach x [list [expr {$swe::x_p0 + $swe::partition_width}] [expr {$swe::x_p1 + $swe::partition_width}] \
               [expr {$swe::x_port_east + $swe::port_east}] [expr {$swe::x_p2 + $swe::partition_width}]] \
        next [list $swe::x_p1 $swe::x_port_west $swe::x_p2 $swe::x_p3] {
    lappend swe::keepout [list plain $x $swe::core_y $next $swe::core_top]
}
lappend swe::keepout [list gap [expr {$swe::x_w + $swe::sram_width}] $swe::core_y $swe::x_c $swe::core_top]
lappend swe::keepout [list gap [expr {$swe::x_c + $swe::sram_width}] $swe::core_y $swe::x_e $swe::core_top]
foreach name [array names swe::partition_site] {
    set x [lindex $swe::partition_site($name) 0]
    lappend swe::keepout [list margin $x $swe::core_y [expr {$x + $swe::partition_width}] $swe::partition_y]
    lappend swe::keepout [list margin $x [expr {$swe::partition_y + $swe::partition_height}] \
        [expr {$x + $swe::partition_width}] $swe::core_top]
}
foreach column {W E} {
    set x $swe::column_x($column)
    lappend swe::keepout [list margin $x $swe::array_top [expr {$x + $swe::sram_width}] $swe::core_top]
    lappend swe::keepout [list margin $x $swe::core_y [expr {$x + $swe::sram_width}] $swe::array_bottom]
}
# Keep a thin pin-escape halo at each SRAM's pin edge, so that its read-data register and
# address logic can sit right at the pins, and move the rest of the keep-out to the middle of
# the channel, where the channel's wires run
set swe::escape [swe::setting SWE_PIN_ESCAPE]
foreach {bank site} [array get swe::bank_site] {
    lassign $site column row
    set x $swe::column_x($column)
    set channel [lindex {A A B B C C} [expr {$row - 1}]]
    set middle [expr {$swe::channel($channel) / 2.0}]
    set band [expr {$swe::halo($channel) - $swe::escape}]
    if {$swe::row_orient($row) eq "R0"} {
        set pin_edge $swe::row_y($row)
        lappend swe::keepout [list halo $x [expr {$pin_edge - $swe::escape}] [expr {$x + $swe::sram_width}] $pin_edge]
        set y2 [expr {$pin_edge - $middle}]
        lappend swe::keepout [list band $x [expr {$y2 - 0.0}] [expr {$x + $swe::sram_width}] [expr {$y2 + $band}]]
    } else {
        set pin_edge [expr {$swe::row_y($row) + $swe::sram_height}]
        lappend swe::keepout [list halo $x $pin_edge [expr {$x + $swe::sram_width}] [expr {$pin_edge + $swe::escape}]]
        set y1 [expr {$pin_edge + $middle}]
        lappend swe::keepout [list band $x [expr {$y1 - $band}] [expr {$x + $swe::sram_width}] $y1]
    }
}

# Print the outline for make
if {[info exists argv0] && [file tail $argv0] eq "geometry.tcl"} {
    switch -- [lindex $argv 0] {
        die { puts [format "0 0 %.2f %.2f" $swe::die_width $swe::die_height] }
        core {
            puts [format "%.2f %.2f %.2f %.2f" $swe::edge $swe::core_y \
                [expr {$swe::die_width - $swe::edge}] $swe::core_top]
        }
        default {
            puts [format "die %.2f x %.2f um, core height %.2f, array %.2f x %.2f" \
                $swe::die_width $swe::die_height $swe::core_height \
                [expr {$swe::x_port_east - $swe::x_w}] $swe::array_height]
        }
    }
}
