# swe_mapper antenna diodes at the partitions

# The partitions' abstract carries no antenna areas, so the router can't see the gates behind
# their input pins or weigh the wires into top gates that their outputs drive. A diode beside
# each such pin and gate joins the net on Metal1, below every routing layer.
namespace eval swe_diodes {}
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
    error "partition diodes: no sg13g2_antennanp in the libraries"
}
set ::swe_diodes::block $block
set ::swe_diodes::diode $diode
set ::swe_diodes::width [$diode getWidth]

# Rows by their lower edge
set ::swe_diodes::rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::swe_diodes::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set ::swe_diodes::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Sites taken by placed cells near the partitions' pin edges
set ::swe_diodes::taken [dict create]
proc swe_take {y x1 x2} {
    dict lappend ::swe_diodes::taken $y [list $x1 $x2]
}
proc swe_free {y x1 x2} {
    if {![dict exists $::swe_diodes::taken $y]} { return 1 }
    foreach span [dict get $::swe_diodes::taken $y] {
        lassign $span a b
        if {$x1 < $b && $x2 > $a} { return 0 }
    }
    return 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::swe_diodes::row_height} {
        swe_take $y [$box xMin] [$box xMax]
    }
}

# Connect a diode, also to the scan enable tree's nets, which are held against repair
proc swe_connect {inst net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
}

# Place one diode on the row that holds y, as near to x as the row allows, stepping away from
# the partition edge in the direction given
proc swe_place_at_pin {name net x y direction} {
    set block $::swe_diodes::block
    set rows $::swe_diodes::rows
    set diode $::swe_diodes::diode
    set diode_width $::swe_diodes::width
    set row_height $::swe_diodes::row_height
    foreach shift {0 1 -1 2 -2} {
        set row_y [expr {($y / $row_height + $shift) * $row_height}]
        if {![dict exists $rows $row_y]} continue
        foreach row [dict get $rows $row_y] {
            lassign $row x1 x2 orient site
            if {$x < $x1 - 20 * $site || $x > $x2 + 20 * $site} continue
            for {set step 0} {$step < 24} {incr step} {
                if {$direction > 0} {
                    set left [expr {$x1 + (($x - $x1 + $site - 1) / $site + $step * 3) * $site}]
                } else {
                    set left [expr {$x1 + (($x - $x1 - $diode_width) / $site - $step * 3) * $site}]
                }
                set right [expr {$left + $diode_width}]
                if {$left < $x1 || $right > $x2} continue
                if {![swe_free $row_y $left $right]} continue
                set inst [odb::dbInst_create $block $diode $name]
                $inst setOrient $orient
                $inst setLocation $left $row_y
                $inst setPlacementStatus FIRM
                swe_connect $inst $net
                swe_take $row_y $left $right
                return $inst
            }
        }
    }
    error "partition diodes: no free site for $name near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# Diodes at the partitions' input pins, in the plain channel in front of the pin edge
set pin_diodes 0
set gate_diodes 0
set gates {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "swe_correlator"} continue
    set edge_east [expr {[$inst getOrient] eq "R0"}]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            set pin [$iterm getBBox]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set x [expr {$edge_east ? [$box xMax] : [$box xMin]}]
            set name "ANTENNA_[$inst getName]_[string map {[ _ ] _} [$mterm getName]]"
            swe_place_at_pin $name $net $x $y [expr {$edge_east ? 1 : -1}]
            incr pin_diodes
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                if {[[$sink getInst] getMaster] eq [$inst getMaster]} continue
                if {[[[$sink getInst] getMaster] isBlock]} continue
                lappend gates $sink
            }
        }
    }
}

# Soften the plain channels' blockages under the pin diodes, so that legalization accepts them
# where they stand. No global placement follows, so the channels stay free of other logic.
set softened 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {![string match ANTENNA_u_corr* [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] \
                && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            $blockage setSoft
            incr softened
            break
        }
    }
}

# Diodes beside the top gates that the partitions drive, legalized below
foreach sink $gates {
    set gate [$sink getInst]
    set name "ANTENNA_gate_[incr gate_diodes]"
    set inst [odb::dbInst_create $block $diode $name]
    lassign [$gate getLocation] x y
    $inst setOrient [$gate getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    swe_connect $inst [$sink getNet]
}

global_connect
detailed_placement
puts "partition diodes: $pin_diodes at partition input pins, $gate_diodes beside top gates that partition outputs drive, $softened blockages made soft"
