# Core reset line to the partitions

# In scan shift, test_mode bypasses each partition's reset synchronizer, so core_rst_n runs from
# the port through the top and the partition's own tree to every flip-flop within the 7.5 ns of
# its shift-mode bound. The partitions' timing views end rst_n at the synchronizer, so the
# repairs never see that path. The line is built here and held: a buffer at each end of the
# centre next to the near partitions' pins, one more there for the wire over the near partition
# to the far one's pin, and evenly spaced buffers between. The buffers stand on free sites, fixed
# before the placement. The top's own reset loads, its synchronizer and the test-mode bypass in
# front of its reset tree, join the line at the centre's middle buffer, so that the tree behind
# the bypass spreads from the middle of the centre. A branch of their own would again be built
# by the repairs alone, which see neither path in scan shift.

set block [ord::get_db_block]
set port_net [[$block findBTerm $::env(SWE_RESET_PORT)] getNet]
set line_cell $::env(SWE_RESET_LINE_CELL)

proc reset_pin_xy {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc reset_driver {pin} {
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    error "reset line: no driver on the net of $pin"
}

# Find the free site nearest to a point, clear of blockages, fences and fixed cells
proc reset_site {inst x y reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set reach [expr {round($reach * $dbu)}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set taken {}
    foreach blockage [$block getBlockages] {
        lappend taken [$blockage getBBox]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend taken $box
        }
    }
    foreach other [$block getInsts] {
        if {$other ne $inst && [$other isFixed]} {
            set box [$other getBBox]
            if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach
                && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
                lappend taken $box
            }
        }
    }
    set candidates {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y - $y) > $reach} continue
        set step [[$row getSite] getWidth]
        set first [expr {[$row_box xMin] + max(0, ($x - $reach - [$row_box xMin]) / $step) * $step}]
        set last [expr {min([$row_box xMax] - $width, $x + $reach)}]
        for {set site_x $first} {$site_x <= $last} {incr site_x $step} {
            lappend candidates [list [expr {abs($site_x - $x) + abs($row_y - $y)}] $site_x $row_y [$row getOrient]]
        }
    }
    set best {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance site_x row_y
        set clear 1
        foreach box $taken {
            if {[$box xMin] < $site_x + $width && [$box xMax] > $site_x
                && [$box yMin] < $row_y + $height && [$box yMax] > $row_y} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set best $candidate
            break
        }
    }
    if {$best eq {}} {
        error "reset line: no free site within [expr {$reach / $dbu}] um of [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
    lassign $best distance site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    return [list [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
}

# Insert a buffer for the loads, and fix it on the site nearest to the point unless told not to
proc reset_buffer {name cell loads xy {fixed 1}} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $xy \
        -buffer_name $name -net_name ${name}_out
    set driver [reset_driver [lindex $loads 0]]
    if {$fixed} {
        set xy [reset_site [[ord::get_db_block] findInst $driver] {*}$xy $::env(SWE_RESET_REACH)]
    }
    puts [format "reset line: %s %s at %.2f %.2f um drives %s" $driver $cell {*}$xy [join $loads " "]]
    return $driver
}

# Find the partition pins and the top's own loads
set partitions $::env(SWE_RESET_PARTITIONS)
set pin_xy [dict create]
set own_loads {}
foreach iterm [$port_net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[lsearch -exact $partitions [[$iterm getInst] getName]] >= 0} {
        dict set pin_xy [[$iterm getInst] getName] [reset_pin_xy $iterm]
    } else {
        lappend own_loads $pin
    }
}
if {[dict size $pin_xy] != [llength $partitions]} {
    error "reset line: [dict size $pin_xy] of [llength $partitions] partition pins on $::env(SWE_RESET_PORT)"
}
lassign $partitions west_far west_near east_near east_far
set west_xy [dict get $pin_xy $west_near]
set east_xy [dict get $pin_xy $east_near]

# Drive the far pins over the near partitions
set far_west [reset_buffer reset_line_w0 $line_cell [list $west_far/rst_n] $west_xy]
set far_east [reset_buffer reset_line_e1 $line_cell [list $east_far/rst_n] $east_xy]
set near_east [reset_buffer reset_line_e0 $line_cell [list $east_near/rst_n $far_east/A] $east_xy]

# Space the centre's buffers evenly between the ends
set stages $::env(SWE_RESET_CENTRE_STAGES)
set loads [list $near_east/A]
set nodes {}
lassign $west_xy west_x west_y
lassign $east_xy east_x east_y
for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set xy [list [expr {$west_x + ($east_x - $west_x) * $fraction}] [expr {$west_y + ($east_y - $west_y) * $fraction}]]
    set centre [reset_buffer reset_line_c$stage $line_cell $loads $xy]
    set loads [list $centre/A]
    set nodes [linsert $nodes 0 $centre]
}

# Take the port at the west end
set near_west [reset_buffer reset_line_w1 $line_cell [concat [list $west_near/rst_n $far_west/A] $loads] $west_xy]

# Put a diode beside the first buffer against the port's long wire
set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SWE_RESET_DIODE_CELL)] reset_diode]
set xy [reset_site $diode {*}[reset_pin_xy [$block findITerm $near_west/A]] $::env(SWE_RESET_REACH)]
[$diode findITerm A] connect $port_net
puts [format "reset line: reset_diode %s at %.2f %.2f um on %s" $::env(SWE_RESET_DIODE_CELL) {*}$xy [$port_net getName]]

# Join the top's own loads to the centre's middle buffer
set middle [lindex $nodes [expr {($stages - 1) / 2}]]
set middle_net [[[$block findInst $middle] getFirstOutput] getNet]
foreach pin $own_loads {
    set iterm [$block findITerm $pin]
    $iterm disconnect
    $iterm connect $middle_net
    puts "reset line: $pin joins $middle"
}

# Hold the line and the port's net as built
set held 0
foreach inst [$block getInsts] {
    if {[string match reset_line_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst getFirstOutput] getNet] setDoNotTouch 1
        incr held
    }
}
if {[llength [$port_net getITerms]] != 2} {
    error "reset line: the port net has [llength [$port_net getITerms]] loads, not the first buffer and its diode"
}
$port_net setDoNotTouch 1
puts "reset line: $held buffers held, [llength $own_loads] own loads on the line"
