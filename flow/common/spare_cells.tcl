# Spare cells for metal-only changes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the group's mix
set mix {}
foreach {name count} $::env(SPARE_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    lappend mix $master $count
}

# Read the tie cells
set tie_low [[ord::get_db] findMaster [lindex $::env(SPARE_TIE_LOW) 0]]
set tie_low_pin [lindex $::env(SPARE_TIE_LOW) 1]
set tie_high [[ord::get_db] findMaster [lindex $::env(SPARE_TIE_HIGH) 0]]
set tie_high_pin [lindex $::env(SPARE_TIE_HIGH) 1]
set fanout $::env(SPARE_TIE_FANOUT)

# Find the spare flops' clock
set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spare cells: no clock net on port $::env(SPARE_CLOCK)"
}
set clock_net [$clock_port getNet]

# Collect the areas where no cell may stand
# Macros with their halos, hard blockages and the placement regions, which belong to their own
# groups of cells
set keepout {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                              [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc spare_kept_out {keepout x y margin_x margin_y} {
    foreach box $keepout {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $margin_x && $x < $x2 + $margin_x && $y > $y1 - $margin_y && $y < $y2 + $margin_y} {
            return 1
        }
    }
    return 0
}

# Sort the placed logic into windows of the grid
set core [$block getCoreArea]
set spacing [expr {round($::env(SPARE_SPACING) * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $spacing))}]
set rows [expr {int(ceil(double([$core dy]) / $spacing))}]
array set window {}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, max(0, ([$core xMin] > $x) ? 0 : ($x - [$core xMin]) / $spacing))}]
    set row [expr {min($rows - 1, max(0, ([$core yMin] > $y) ? 0 : ($y - [$core yMin]) / $spacing))}]
    lappend window($column,$row) [list $x $y]
    lappend logic [list $x $y]
}
puts "spare cells: [llength $logic] placed cells in a grid of $columns x $rows windows at $::env(SPARE_SPACING) um"

# Put each group at the cell nearest its window's centre, clear of the keep-out areas
# The group stands in one row, so the anchor keeps half a group's width from any keep-out area
# beside it and one row above and below.
set group_width 0
foreach {master count} $mix {
    incr group_width [expr {$count * [$master getWidth]}]
}
set margin_x [expr {$group_width / 2}]
set margin_y [[lindex $mix 0] getHeight]
set anchors {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set cells {}
        if {[info exists window($column,$row)]} { set cells $window($column,$row) }
        if {[info exists ::env(SPARE_WINDOWS)]} {
            if {"x${column}y${row}" ni $::env(SPARE_WINDOWS)} continue
        } elseif {[llength $cells] < $::env(SPARE_MIN_CELLS)} {
            continue
        }
        set centre_x [expr {[$core xMin] + ($column + 0.5) * $spacing}]
        set centre_y [expr {[$core yMin] + ($row + 0.5) * $spacing}]
        set best {}
        set best_distance 1e30
        foreach point $cells {
            lassign $point x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance >= $best_distance} continue
            if {[spare_kept_out $keepout $x $y $margin_x $margin_y]} continue
            set best $point
            set best_distance $distance
        }
        # A window of SPARE_WINDOWS with no clear cell of its own takes the nearest clear cell
        # outside it
        if {$best eq "" && [info exists ::env(SPARE_WINDOWS)]} {
            foreach point $logic {
                lassign $point x y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance >= $best_distance} continue
                if {[spare_kept_out $keepout $x $y $margin_x $margin_y]} continue
                set best $point
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            lappend anchors [list x${column}y${row} {*}$best]
        }
    }
}
# A fixed set of windows must all get their group
if {[info exists ::env(SPARE_WINDOWS)]} {
    set made_windows [lmap anchor $anchors { lindex $anchor 0 }]
    foreach name $::env(SPARE_WINDOWS) {
        if {$name ni $made_windows} {
            error "spare cells: window $name of SPARE_WINDOWS holds no placed cell clear of the keep-out areas"
        }
    }
}

# Hold the count to its share of the placed cells
# A fixed set of windows fixes the count, and the share counts against the routed layout's
# cells, which the spare cells document reports; the placed cells here lack the repair's.
set spares 0
foreach {master count} $mix { incr spares [expr {$count * [llength $anchors]}] }
lassign $::env(SPARE_SHARE) low high
set share [expr {100.0 * $spares / [llength $logic]}]
if {[info exists ::env(SPARE_WINDOWS)]} {
    puts [format "spare cells: %d groups of SPARE_WINDOWS give %d spares, %.2f%% of %d placed cells" \
        [llength $anchors] $spares $share [llength $logic]]
} elseif {$share < $low || $share > $high} {
    error [format "spare cells: %d groups give %d spares, %.2f%% of %d placed cells, outside %s%% to %s%%" \
        [llength $anchors] $spares $share [llength $logic] $low $high]
}

# Create each group in a row centred on its anchor, inputs tied
# Every input is tied low but the pins in SPARE_HIGH_PINS, and each tie cell drives at most
# SPARE_TIE_FANOUT pins. Clock pins join the level's clock net, so that the tree reaches the
# spare flops and no register is left without a clock.
set made 0
set ties 0
set flops 0
set kept {}
foreach anchor $anchors {
    lassign $anchor group anchor_x anchor_y
    set members {}
    set low_pins {}
    set high_pins {}
    foreach {master count} $mix {
        regsub {^sg13g2_(.*)_\d+$} [$master getName] {\1} kind
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
            lappend members $inst
            incr made
            if {[$master isSequential]} {
                incr flops
            } else {
                lappend kept $inst
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } elseif {$pin in $::env(SPARE_HIGH_PINS)} {
                    lappend high_pins $iterm
                } else {
                    lappend low_pins $iterm
                }
            }
        }
    }

    foreach {pins master pin} [list $low_pins $tie_low $tie_low_pin $high_pins $tie_high $tie_high_pin] {
        for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
            set name spare_${group}_[string map {sg13g2_ {}} [$master getName]]_[expr {$first / $fanout}]
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $pin] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $fanout - 1}]] {
                $iterm connect $net
            }
            lappend members $tie
            lappend kept $tie
            incr ties
        }
    }

    # Place the group for detailed placement to legalise
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set x [expr {max([$core xMin], min([$core xMax] - $width, $anchor_x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[[lindex $members 0] getMaster] getHeight], $anchor_y))}]
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}

# Join the spares' supply pins, and theirs alone, to the grid's nets, where the level asks for it
# (SPARE_JOIN_SUPPLIES). The partition's placed database is checked for supply pins on no net. At
# the top the flow's later global_connect joins them with the other cells, as in run
# swe_mapper-signoff-6: joined here, the top's router came to another routed result from the same
# placement (setup before the routed repair -0.320 against -0.748 ns), so the layout that run
# verified would not be rebuilt.
set supply [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![dict exists $supply [$net getSigType]]} {
        dict set supply [$net getSigType] $net
    }
}
set joined 0
set join_supplies [expr {[info exists ::env(SPARE_JOIN_SUPPLIES)] && $::env(SPARE_JOIN_SUPPLIES)}]
foreach inst [$block getInsts] {
    if {!$join_supplies || ![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
        if {![dict exists $supply $type]} { error "spare cells: no $type net for [$inst getName]" }
        $iterm connect [dict get $supply $type]
        $iterm setSpecial
        incr joined
    }
}
puts "spare cells: $joined supply pins joined to the grid's nets[expr {$join_supplies ? {} : {, the flow's later global_connect joins them}}]"

# Keep the spare gates and ties as built
# The flops stay free, because the tree builder cannot connect a clock pin of a dont_touch
# instance.
set_dont_touch [get_cells [lmap inst $kept { $inst getName }]]
puts "spare cells: [llength $anchors] groups, $made spare cells ($flops flops) and $ties tie cells"

# Report the farthest placed cell from its nearest group
# Cells that global placement left over a macro or blockage are passed over, because detailed
# placement moves them out.
set farthest 0
foreach point $logic {
    lassign $point x y
    if {[spare_kept_out $keepout $x $y 0 0]} continue
    set nearest 1e30
    foreach anchor $anchors {
        set distance [expr {abs($x - [lindex $anchor 1]) + abs($y - [lindex $anchor 2])}]
        if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} { set farthest $nearest }
}
puts [format "spare cells: every placed cell within %.0f um (Manhattan) of a group" [expr {$farthest / double($dbu)}]]
