# swe_mapper wires and tracks at the channel cuts

# Read the global route's guides
# Each guide box covers whole gcells, so a box that crosses a cut on a gcell edge is one wire there.
set guides {}
set gcell 1e12
set file [open $::env(REPORT_PREFIX).guide]
while {[gets $file line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line x1 y1 x2 y2 layer
    lappend guides [list $x1 $y1 $x2 $y2 $layer]
    set gcell [expr {min($gcell, $x2 - $x1, $y2 - $y1)}]
}
close $file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the bank array: SRAM columns, and the rows and channels between the SRAMs' y spans
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend srams $inst }
}
set columns {}
set spans {}
foreach inst $srams {
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    lappend spans [list [$box yMin] [$box yMax]]
}
# Rows that stand back to back within a few microns count as one
set rows {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $rows] && $low <= [lindex $rows end 1] + 10 * $dbu} {
        lset rows end 1 [expr {max($high, [lindex $rows end 1])}]
    } else {
        lappend rows $span
    }
}
set bands {}
set names {C B A}
for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] low high
    lappend bands [list "rows [format %.0f-%.0f [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]" $low $high]
    if {$index + 1 < [llength $rows]} {
        lappend bands [list "channel [lindex $names $index]" $high [lindex $rows $index+1 0]]
    }
}

# Snap a cut to the gcell grid
proc on_grid {value} {
    global gcell
    return [expr {round(double($value) / $gcell) * $gcell}]
}

# Obstructions of a layer, from the SRAMs' abstracts and the power grid, as boxes on the die
proc obstructions {layer} {
    global block srams obstruction_cache
    if {[info exists obstruction_cache($layer)]} { return $obstruction_cache($layer) }
    set boxes {}
    foreach inst $srams {
        set box [$inst getBBox]
        set flip [expr {[$inst getOrient] in {MX R180}}]
        foreach shape [[$inst getMaster] getObstructions] {
            if {[$shape getTechLayer] ne $layer} continue
            set y1 [expr {$flip ? [$box yMax] - [$shape yMax] : [$box yMin] + [$shape yMin]}]
            set y2 [expr {$flip ? [$box yMax] - [$shape yMin] : [$box yMin] + [$shape yMax]}]
            lappend boxes [list [expr {[$box xMin] + [$shape xMin]}] $y1 [expr {[$box xMin] + [$shape xMax]}] $y2]
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} { set via [$wire getTechVia] }
                    if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} continue
                } elseif {[$wire getTechLayer] ne $layer} {
                    continue
                }
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set obstruction_cache($layer) $boxes
    return $boxes
}

# Spans along the cut that a layer's obstructions take where they cross it
proc blocked_spans {layer across along} {
    set spans {}
    foreach box [obstructions $layer] {
        lassign $box x1 y1 x2 y2
        if {$along eq "y"} {
            if {$x1 <= $across && $x2 >= $across} { lappend spans [list $y1 $y2] }
        } elseif {$y1 <= $across && $y2 >= $across} {
            lappend spans [list $x1 $x2]
        }
    }
    return $spans
}

# Free tracks of a layer between low and high, at the cut position across
proc free_tracks {layer_name low high across along} {
    global block tech
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set positions [expr {$along eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set spans [blocked_spans $layer $across $along]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set free 0
    foreach position $positions {
        if {$position < $low || $position >= $high} continue
        set blocked 0
        foreach span $spans {
            if {[lindex $span 0] - $clearance < $position && [lindex $span 1] + $clearance > $position} { set blocked 1; break }
        }
        if {!$blocked} { incr free }
    }
    return $free
}

# Count the guide boxes that cross a cut on the given layers
proc wires_across {layers low high across along} {
    global guides
    set count [dict create]
    foreach layer $layers { dict set count $layer 0 }
    foreach guide $guides {
        lassign $guide x1 y1 x2 y2 layer
        if {$layer ni $layers} continue
        if {$along eq "y"} {
            set middle [expr {($y1 + $y2) / 2}]
            if {$x1 < $across && $x2 > $across && $middle >= $low && $middle < $high} { dict incr count $layer }
        } else {
            set middle [expr {($x1 + $x2) / 2}]
            if {$y1 < $across && $y2 > $across && $middle >= $low && $middle < $high} { dict incr count $layer }
        }
    }
    return $count
}

proc report_cut {title layers low high across along} {
    global dbu
    set wires [wires_across $layers $low $high $across $along]
    set total_wires 0
    set total_tracks 0
    set parts {}
    foreach layer $layers {
        set tracks [free_tracks $layer $low $high $across $along]
        lappend parts "$layer [dict get $wires $layer] of $tracks"
        incr total_wires [dict get $wires $layer]
        incr total_tracks $tracks
    }
    set use [expr {$total_tracks ? 100.0 * $total_wires / $total_tracks : 0.0}]
    puts [format "route cuts: %-34s %4d wires on %4d free tracks, %3.0f%% (%s)" $title $total_wires \
        $total_tracks $use [join $parts {, }]]
}

# Cuts across the strip: west and east edge of the array, the middle of each column and gap
set edges [lsort -integer [dict keys $columns]]
set cuts [list [lindex $edges 0]]
foreach x $edges {
    lappend cuts [expr {($x + [dict get $columns $x]) / 2}]
}
for {set index 0} {$index + 1 < [llength $edges]} {incr index} {
    lappend cuts [expr {([dict get $columns [lindex $edges $index]] + [lindex $edges $index+1]) / 2}]
}
lappend cuts [dict get $columns [lindex $edges end]]
foreach x [lsort -real $cuts] {
    set x [on_grid $x]
    foreach band $bands {
        lassign $band name low high
        report_cut [format "x %.1f, %s" [expr {$x / double($dbu)}] $name] {Metal3 Metal5} $low $high $x y
    }
}

# Cuts along the strip through the middle of each pair of SRAM rows, by column, gap and port column
set array_west [lindex $edges 0]
set array_east [dict get $columns [lindex $edges end]]
set stretches [list "west of the array" [expr {$array_west - 150 * $dbu}] $array_west]
for {set index 0} {$index < [llength $edges]} {incr index} {
    set x [lindex $edges $index]
    lappend stretches "column [expr {$index + 1}]" $x [dict get $columns $x]
    if {$index + 1 < [llength $edges]} {
        lappend stretches "gap [expr {$index + 1}]" [dict get $columns $x] [lindex $edges $index+1]
    }
}
lappend stretches "east of the array" $array_east [expr {$array_east + 150 * $dbu}]
foreach band $bands {
    lassign $band name low high
    if {![string match rows* $name]} continue
    set y [on_grid [expr {($low + $high) / 2}]]
    foreach {stretch x1 x2} $stretches {
        report_cut [format "y %.1f, %s" [expr {$y / double($dbu)}] $stretch] {Metal2 Metal4} $x1 $x2 $y x
    }
}
