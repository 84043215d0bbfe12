# Floorplan and scan check

# Inputs
# CHECK_LEVEL is top or partition. CHECK_DB is the placed database (.odb), or a DEF with
# CHECK_LEFS. CHECK_CONFIG is the level's flow settings, and CHECK_PIN_ORDERS the top's pin
# order files, one for each edge.
foreach name {CHECK_LEVEL CHECK_DB CHECK_CONFIG} {
    if {![info exists ::env($name)]} {
        puts "check_floorplan: $name is not set"
        exit 2
    }
}
set level $::env(CHECK_LEVEL)
set results {}

proc report {item passed detail} {
    global results
    lappend results $passed
    puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

# Read the flow settings
proc read_settings {path} {
    set settings {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
    return $settings
}
set settings [read_settings $::env(CHECK_CONFIG)]

# Load the database
if {[file extension $::env(CHECK_DB)] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DB)
} else {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $level [$block getName] from $::env(CHECK_DB)"

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clip {rect window} {
    lassign $rect x1 y1 x2 y2
    lassign $window wx1 wy1 wx2 wy2
    set x1 [expr {max($x1, $wx1)}]
    set y1 [expr {max($y1, $wy1)}]
    set x2 [expr {min($x2, $wx2)}]
    set y2 [expr {min($y2, $wy2)}]
    if {$x2 <= $x1 || $y2 <= $y1} { return {} }
    return [list $x1 $y1 $x2 $y2]
}

# Area of a union of rectangles, by slabs between their x edges
proc union_area {rects} {
    set edges {}
    foreach rect $rects {
        lappend edges [lindex $rect 0] [lindex $rect 2]
    }
    set edges [lsort -integer -unique $edges]
    set area 0.0
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set left [lindex $edges $index]
        set right [lindex $edges $index+1]
        set spans {}
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} { lappend spans [list $y1 $y2] }
        }
        set covered 0.0
        set reach -1e18
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$y1 > $reach} {
                set covered [expr {$covered + $y2 - $y1}]
                set reach $y2
            } elseif {$y2 > $reach} {
                set covered [expr {$covered + $y2 - $reach}]
                set reach $y2
            }
        }
        set area [expr {$area + $covered * ($right - $left)}]
    }
    return $area
}

# Collect macros, standard cells and hard placement blockages
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore] && ![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set hard {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lappend hard [box_list [$blockage getBBox]]
}
set core_box [box_list $core]

# Utilization of the free area
set target [expr {$level eq "top" ? 52.0 : 58.0}]
set tolerance 3.0
set taken {}
foreach inst $macros {
    set rect [clip [box_list [$inst getBBox]] $core_box]
    if {$rect ne ""} { lappend taken $rect }
}
foreach rect $hard {
    set rect [clip $rect $core_box]
    if {$rect ne ""} { lappend taken $rect }
}
set core_area [union_area [list $core_box]]
set free_area [expr {$core_area - [union_area $taken]}]
set utilization [expr {100.0 * $cell_area / $free_area}]
report utilization [expr {abs($utilization - $target) <= $tolerance}] [format \
    "%.1f%% of the free area (%.0f um2 of cells in %.0f um2), target %.0f%% within %.0f points" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] $target $tolerance]

# Routing layers
set expected_layer [expr {$level eq "top" ? "Metal5" : "Metal4"}]
set configured [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
report routing_layers [expr {$configured eq $expected_layer}] \
    "MAX_ROUTING_LAYER is $configured, the $level routes up to $expected_layer"

# Follow a net through buffers and inverters to its loads
proc loads_through_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
        }
    }
    return $found
}

# The clock port that drives a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            if {[[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}

# Scan chains
proc is_scan_flop {master} {
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}
# Spare flip-flops (spare_*) stay off the chains, so they are counted apart
set scan_flops {}
set spare_flops {}
set plain_flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[is_scan_flop $master] && [string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
    } elseif {[is_scan_flop $master]} {
        lappend scan_flops $inst
    } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        lappend plain_flops [$inst getName]
    }
}
array set on_chain {}
set chains {}
set chain_faults {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set domains {}
    set end ""
    while {$net ne "NULL"} {
        set next "NULL"
        set loads [loads_through_buffers $net]
        # Try cell pins before ports, and scan outputs before other ports, because a flop on a
        # chain may also drive an output port
        set ordered {}
        foreach load $loads {
            if {![string match "*dbBTerm*" $load]} {
                set ordered [linsert $ordered 0 $load]
            } elseif {[string match scan_out* [$load getName]]} {
                lappend ordered $load
            }
        }
        foreach load $loads {
            if {[string match "*dbBTerm*" $load] && ![string match scan_out* [$load getName]]} {
                lappend ordered $load
            }
        }
        foreach load $ordered {
            if {[string match "*dbBTerm*" $load]} {
                set end [$load getName]
                break
            }
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                set end "[$inst getName]/$pin"
                break
            }
            if {$pin eq "SCD" && [is_scan_flop [$inst getMaster]]} {
                if {[info exists on_chain([$inst getName])]} {
                    lappend chain_faults "[$inst getName] twice"
                    break
                }
                set on_chain([$inst getName]) $chain
                incr length
                dict set domains [clock_source [$inst findITerm CLK]] 1
                set next [[$inst findITerm Q] getNet]
                break
            }
        }
        if {$end ne ""} break
        set net $next
    }
    lappend chains [list $chain $length $end [dict keys $domains]]
}
set chains [lsort -integer -index 0 $chains]
foreach chain $chains {
    lassign $chain index length end domains
    puts [format "check_floorplan: chain %2d: %5d flip-flops, ends at %s, clocks %s" $index $length \
        [expr {$end eq "" ? "nothing" : $end}] [expr {[llength $domains] ? $domains : "none"}]]
}
set unchained 0
foreach inst $scan_flops {
    if {![info exists on_chain([$inst getName])]} { incr unchained }
}
if {$level eq "top"} {
    set expected_chains 11
    set own_chains {8 9 10}
} else {
    set expected_chains 2
    set own_chains {0 1}
}
set bad_chains {}
foreach chain $chains {
    lassign $chain index length end domains
    if {$index in $own_chains} {
        if {$end ne "scan_out\[$index\]" || $length == 0 || [llength $domains] != 1} {
            lappend bad_chains $index
        }
    } else {
        set partition "u_corr[expr {$index / 2}]"
        if {$end ne "$partition/scan_in\[[expr {$index % 2}]\]"} { lappend bad_chains $index }
    }
}
report scan_chains [expr {[llength $chains] == $expected_chains && ![llength $bad_chains] && ![llength $chain_faults]}] \
    "[llength $chains] chains of $expected_chains[expr {[llength $bad_chains] ? ", wrong ends or clocks on $bad_chains" : ""}][expr {[llength $chain_faults] ? ", [join $chain_faults {, }]" : ""}]"
report scan_flops [expr {[llength $scan_flops] > 0 && $unchained == 0 && ![llength $plain_flops]}] \
    "[llength $scan_flops] scan flip-flops, $unchained off every chain, [llength $plain_flops] without scan[expr {[llength $plain_flops] ? " (such as [lindex $plain_flops 0])" : ""}]"
set spares_chained 0
foreach inst $spare_flops {
    if {[info exists on_chain([$inst getName])]} { incr spares_chained }
}
report spare_flops [expr {$spares_chained == 0}] \
    "[llength $spare_flops] spare flip-flops, $spares_chained of them on a chain"
if {$level eq "top"} {
    set returned 0
    foreach partition {u_corr0 u_corr1 u_corr2 u_corr3} base {0 2 4 6} {
        set inst [$block findInst $partition]
        if {$inst eq "NULL"} continue
        foreach bit {0 1} {
            set iterm [$inst findITerm "scan_out\[$bit\]"]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            foreach load [loads_through_buffers [$iterm getNet]] {
                if {[string match "*dbBTerm*" $load] && [$load getName] eq "scan_out\[[expr {$base + $bit}]\]"} {
                    incr returned
                }
            }
        }
    }
    report partition_chains [expr {$returned == 8}] "$returned of 8 partition chain outputs reach their scan_out port"
}

# Pin sides
proc side_of {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
        }
    }
    return [lsort -unique $sides]
}
if {$level eq "top"} {
    set expected {}
    foreach path $::env(CHECK_PIN_ORDERS) {
        regexp {pins_(\w+)\.txt$} $path -> side
        set file [open $path]
        while {[gets $file line] >= 0} {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            foreach bterm [$block getBTerms] {
                set name [$bterm getName]
                if {$name eq $line || [regexp "^$line\\\[\\d+\\\]\$" $name]} {
                    dict set expected $name $side
                }
            }
        }
        close $file
    }
    set wrong {}
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        incr ports
        set name [$bterm getName]
        set side [side_of $bterm]
        if {![dict exists $expected $name]} {
            lappend wrong "$name (not in the pin order)"
        } elseif {$side ne [dict get $expected $name]} {
            lappend wrong "$name on [expr {$side eq "" ? "no edge" : $side}], not [dict get $expected $name]"
        }
    }
    report pin_sides [expr {![llength $wrong]}] \
        "$ports ports[expr {[llength $wrong] ? ", [llength $wrong] misplaced: [join [lrange $wrong 0 4] {; }]" : " on their edges"}]"
} else {
    set sides {}
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        incr ports
        dict incr sides [expr {[side_of $bterm] eq "" ? "none" : [side_of $bterm]}]
    }
    report pin_sides [expr {[dict size $sides] == 1 && ![dict exists $sides none]}] \
        "$ports signal ports, by edge: $sides"
}

# Top-level floorplan items
if {$level eq "top"} {
    # Macro orientations
    set wrong {}
    set partitions {}
    set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach inst $macros {
        set name [$inst getName]
        set orient [$inst getOrient]
        set master [[$inst getMaster] getName]
        if {$master eq "swe_correlator"} {
            set box [$inst getBBox]
            set west [expr {[$box xMax] <= $die_middle}]
            set want [expr {$west ? "R0" : "MY"}]
            if {$orient ne $want} { lappend wrong "$name $orient, not $want on the [expr {$west ? "west" : "east"}]" }
            lappend partitions [list [$box xMin] $name $inst]
        } elseif {[string match RM_IHPSG13_* $master]} {
            if {$orient ni {R0 MX}} { lappend wrong "$name $orient" }
        }
    }
    report macro_orientation [expr {![llength $wrong]}] \
        "[llength $macros] macros[expr {[llength $wrong] ? ", wrong: [join $wrong {; }]" : ", SRAMs R0 or MX, partitions R0 west and MY east"}]"

    # SRAM pin-escape halos
    set halo [expr {[dict get $settings SWE_PIN_ESCAPE] * $dbu}]
    set missing {}
    set intruders 0
    set srams 0
    foreach inst $macros {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        incr srams
        lassign [box_list [$inst getBBox]] x1 y1 x2 y2
        if {[$inst getOrient] eq "R0"} {
            set band [list $x1 [expr {round($y1 - $halo)}] $x2 $y1]
        } else {
            set band [list $x1 $y2 $x2 [expr {round($y2 + $halo)}]]
        }
        set covering {}
        foreach rect $hard {
            set piece [clip $rect $band]
            if {$piece ne ""} { lappend covering $piece }
        }
        if {[union_area $covering] < 0.99 * [union_area [list $band]]} {
            lappend missing [$inst getName]
        }
        foreach cell $cells {
            if {[clip [box_list [$cell getBBox]] $band] ne ""} { incr intruders }
        }
    }
    report sram_halos [expr {$srams == 16 && ![llength $missing] && $intruders == 0}] \
        "$srams SRAMs, [format %.0f [microns $halo]] um halo on each pin edge[expr {[llength $missing] ? ", missing at [join $missing {, }]" : ""}], $intruders cells inside"

    # Plain channels between the partitions and beside them
    set partitions [lsort -integer -index 0 $partitions]
    set widths {}
    set wide {}
    foreach entry $partitions {
        lassign $entry x name inst
        lassign [box_list [$inst getBBox]] x1 y1 x2 y2
        foreach edge [list $x1 $x2] direction {-1 1} {
            set reach $edge
            foreach rect $hard {
                lassign $rect bx1 by1 bx2 by2
                if {$direction > 0 && $bx1 <= $edge && $bx2 > $reach && $by1 <= $y1 && $by2 >= $y2} { set reach $bx2 }
                if {$direction < 0 && $bx2 >= $edge && $bx1 < $reach && $by1 <= $y1 && $by2 >= $y2} { set reach $bx1 }
            }
            set width [expr {abs($reach - $edge)}]
            foreach other $partitions {
                set box [[lindex $other 2] getBBox]
                if {$direction > 0 && [$box xMin] >= $x2} { set width [expr {min($width, [$box xMin] - $x2)}] }
                if {$direction < 0 && [$box xMax] <= $x1} { set width [expr {min($width, $x1 - [$box xMax])}] }
            }
            if {($direction < 0 && $x1 <= [$core xMin]) || ($direction > 0 && $x2 >= [$core xMax])} continue
            lappend widths "$name [expr {$direction > 0 ? "east" : "west"}] [format %.1f [microns $width]]"
            if {$width > 25.0 * $dbu} { lappend wide $name }
        }
    }
    report channels [expr {[llength $partitions] == 4 && ![llength $wide]}] \
        "plain channel widths (at most 25 um): [join $widths {, }]"

    # Free Metal5 tracks over the inner partitions, against the wires that cross them
    set metal5 [[ord::get_db_tech] findLayer Metal5]
    set clearance [expr {round(([$metal5 getWidth] / 2.0) + [$metal5 getSpacing])}]
    set track_ys {}
    foreach grid [$block getTrackGrids] {
        if {[[$grid getTechLayer] getName] eq "Metal5"} { set track_ys [$grid getGridY] }
    }
    foreach name {u_corr1 u_corr2} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![llength $track_ys]} {
            report metal5_tracks_$name 0 "no instance or no Metal5 tracks"
            continue
        }
        lassign [box_list [$inst getBBox]] x1 y1 x2 y2
        set flip [expr {[$inst getOrient] in {MX R180}}]
        set spans {}
        set master [$inst getMaster]
        set shapes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend shapes {*}[$mpin getGeometry]
            }
        }
        foreach shape $shapes {
            if {[$shape getTechLayer] ne $metal5} continue
            if {$flip} {
                set low [expr {$y2 - [$shape yMax]}]
                set high [expr {$y2 - [$shape yMin]}]
            } else {
                set low [expr {$y1 + [$shape yMin]}]
                set high [expr {$y1 + [$shape yMax]}]
            }
            lappend spans [list [expr {$low - $clearance}] [expr {$high + $clearance}]]
        }
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [$wire getTechLayer] ne $metal5} continue
                    if {[$wire xMax] <= $x1 || [$wire xMin] >= $x2} continue
                    lappend spans [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
                }
            }
        }
        set spans [lsort -integer -index 0 $spans]
        set free 0
        set index 0
        foreach y [lsort -integer $track_ys] {
            if {$y < $y1 || $y > $y2} continue
            while {$index < [llength $spans] && [lindex $spans $index 1] < $y} { incr index }
            set blocked 0
            for {set look $index} {$look < [llength $spans]} {incr look} {
                lassign [lindex $spans $look] low high
                if {$low > $y} break
                if {$high >= $y} { set blocked 1; break }
            }
            if {!$blocked} { incr free }
        }
        set crossing 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set west 0
            set east 0
            foreach iterm [$net getITerms] {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$x < $x1} { set west 1 }
                if {$x > $x2} { set east 1 }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                if {[$box xMax] < $x1} { set west 1 }
                if {[$box xMin] > $x2} { set east 1 }
            }
            if {$west && $east} { incr crossing }
        }
        report metal5_tracks_$name [expr {$free >= 2 * $crossing}] \
            "$free free Metal5 tracks across $name for $crossing crossing nets (at most half of them used)"
    }

    # TopMetal2 lines wider than 5 um keep 5 um from lines beside them for over 50 um (TM2.bR)
    set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
    set lines {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $top_metal2} continue
                lappend lines [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set limit [expr {5.0 * $dbu}]
    set run [expr {50.0 * $dbu}]
    set close 0
    foreach line $lines {
        lassign $line ax1 ay1 ax2 ay2
        if {min($ax2 - $ax1, $ay2 - $ay1) <= $limit} continue
        foreach other $lines {
            if {$other eq $line} continue
            lassign $other bx1 by1 bx2 by2
            set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
            set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
            set along_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
            set along_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
            if {($gap_y > 0 && $gap_y < $limit && $along_x > $run) || ($gap_x > 0 && $gap_x < $limit && $along_y > $run)} {
                incr close
            }
        }
    }
    report topmetal2_spacing [expr {[llength $lines] > 0 && $close == 0}] \
        "[llength $lines] TopMetal2 lines, $close wide pairs closer than 5 um over 50 um"
}

# Verdict
set passed [llength [lsearch -all $results 1]]
set failed [llength [lsearch -all $results 0]]
puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
