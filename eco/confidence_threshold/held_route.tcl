# Route an ECO's nets with every other net's wires held as they are
#
# The router loads the wires already in the design but moves them to make way: on release 1.3's
# base, the patch's long nets between the register file and the regression took about 270 of
# their neighbours along, a third of the nets routed again. Here each held net becomes a special
# net for the route, its wire shapes special wires that the router keeps to and keeps clear of,
# and its own wire is set aside; after the route, the wire goes back onto its net unchanged.

namespace eval held_route {
    variable held {}
}

# Special-wire copy of each shape of a wire: segments on their layer, vias as placed vias
# A clock net's segments on the layers in PAD_LAYERS are widened by PAD on each side, so that the
# route keeps a track between them and any new wire, whose coupling would delay the clock.
proc held_route::copy_shapes {wire swire {pad 0} {pad_layers {}}} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $itr begin $wire
    while {[$itr next $shape]} {
        if {!$pad || [$shape isVia] || [[$shape getTechLayer] getName] ni $pad_layers} {
            set grow 0
        } else {
            set grow $pad
        }
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
                [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
        }
        incr count
    }
    return $count
}

# Boxes around the cells whose pins the route must reach, binned for a quick test
# A held wire on the lower layers beside such a cell can shut its pins in, so a net with one
# there is left free to move.
proc held_route::free_zones {insts margin bin} {
    variable zones [dict create]
    variable zone_bin $bin
    foreach inst $insts {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $margin}]
        set y1 [expr {[$box yMin] - $margin}]
        set x2 [expr {[$box xMax] + $margin}]
        set y2 [expr {[$box yMax] + $margin}]
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                dict lappend zones $i,$j [list $x1 $y1 $x2 $y2]
            }
        }
    }
}

proc held_route::in_zone {x1 y1 x2 y2} {
    variable zones
    variable zone_bin
    for {set i [expr {$x1 / $zone_bin}]} {$i <= $x2 / $zone_bin} {incr i} {
        for {set j [expr {$y1 / $zone_bin}]} {$j <= $y2 / $zone_bin} {incr j} {
            if {![dict exists $zones $i,$j]} continue
            foreach box [dict get $zones $i,$j] {
                lassign $box bx1 by1 bx2 by2
                if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} { return 1 }
            }
        }
    }
    return 0
}

# Whether a wire has a shape on the pin layers inside a free zone
proc held_route::near_pins {wire layers} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] ni $layers} continue
        if {[in_zone [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { return 1 }
    }
    return 0
}

# Hold every routed signal net that the test does not name and that has no wire on the pin
# layers beside a new cell: it keeps its wire, in special form, through the route
proc held_route::hold {routed insts margin layers} {
    variable held
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    free_zones $insts [expr {round($margin * $dbu)}] [expr {20 * $dbu}]
    set held {}
    set shapes 0
    set free 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || [{*}$routed $net]} continue
        if {[near_pins $wire $layers]} {
            incr free
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        if {[$net getSigType] eq "CLOCK"} {
            incr shapes [copy_shapes $wire $swire [expr {round($::env(ECO_HOLD_CLOCK_PAD_UM) * $dbu)}] \
                $::env(ECO_HOLD_CLOCK_PAD_LAYERS)]
        } else {
            incr shapes [copy_shapes $wire $swire]
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire]
    }
    puts "held route: [llength $held] nets held with $shapes shapes, $free with wire beside the\
        [llength $insts] new cells left free"
}

# Give each held net its own wire back, as it was
proc held_route::release {} {
    variable held
    foreach entry $held {
        lassign $entry net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
    puts "held route: [llength $held] nets given their wires back"
    set held {}
}
