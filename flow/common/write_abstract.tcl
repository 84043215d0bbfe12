# LEF abstract of a saved stage

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Close the partition's own routing layers over the whole core. Before routing they hold only
# the grid, and the top must not route there through the gaps.
set core [$block getCoreArea]
foreach name $::env(VIEW_CLOSED_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $name] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

# Write every other layer's shapes as they are, so that the top sees the grid's real via pads
# on Metal5 and can route between them
write_abstract_lef -bloat_factor 0 $::env(VIEW_LEF)

# Clip the obstructions back to the pins
# The partition's own wire into a pin is written as an obstruction that runs on into the pin's
# shape. The top's router then sees an unnamed shape beside its wire on that pin and reports a
# spacing fault (21 at the mirrored partitions' pins) where the layout joins the two in one
# piece. Each obstruction is cut back to the pin's inner edge where the pin covers the part cut.
set file [open $::env(VIEW_LEF)]
set lines [split [read $file] "\n"]
close $file

set pins {}
set section ""
foreach line $lines {
    if {[regexp {^  PIN } $line]} { set section pin }
    if {[regexp {^  OBS} $line]} { set section obs }
    if {[regexp {^\s+LAYER (\S+)} $line -> layer]} { set current $layer }
    if {$section eq "pin" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        dict lappend pins $current [list $x1 $y1 $x2 $y2]
    }
}

set clipped 0
set section ""
set output {}
foreach line $lines {
    if {[regexp {^  PIN } $line]} { set section pin }
    if {[regexp {^  OBS} $line]} { set section obs }
    if {[regexp {^\s+LAYER (\S+)} $line -> layer]} { set current $layer }
    if {$section eq "obs" && [dict exists $pins $current]
        && [regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;} $line -> lead x1 y1 x2 y2]} {
        foreach pin [dict get $pins $current] {
            lassign $pin px1 py1 px2 py2
            if {$x2 <= $px1 || $x1 >= $px2 || $y2 <= $py1 || $y1 >= $py2} continue
            # Cut only a part that the pin's shape covers whole; a jog that stands out of the
            # pin is metal of its own, and the top must keep its spacing to it
            if {$y1 >= $py1 && $y2 <= $py2 && $x1 < $px1 && $x2 <= $px2} {
                set x2 $px1
            } elseif {$y1 >= $py1 && $y2 <= $py2 && $x2 > $px2 && $x1 >= $px1} {
                set x1 $px2
            } elseif {$x1 >= $px1 && $x2 <= $px2 && $y1 < $py1 && $y2 <= $py2} {
                set y2 $py1
            } elseif {$x1 >= $px1 && $x2 <= $px2 && $y2 > $py2 && $y1 >= $py1} {
                set y1 $py2
            } else {
                continue
            }
            incr clipped
        }
        if {$x2 <= $x1 || $y2 <= $y1} continue
        set line "$lead$x1 $y1 $x2 $y2 ;"
    }
    lappend output $line
}
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file [join $output "\n"]
close $file
puts "abstract: $clipped obstructions cut back to the pins"
