# Confidence threshold ECO on the routed top

# Load the routed top and the patch
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(ECO_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(KIT_DIR)/setRC.tcl
set_thread_count $::env(ECO_THREADS)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_RECORD) w]

# Find an instance or net by the netlist's name, whose brackets the database escapes
proc db_find {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$object eq "NULL"} {
        error "eco: no [string tolower $kind] $name in the database"
    }
    return $object
}

# The database net of a patch reference
proc ref_net {ref} {
    lassign $ref kind name pin
    switch $kind {
        new { return [dict get $::new_nets $name] }
        net { return [db_find Net $name] }
        port {
            set net [[db_find BTerm $name] getNet]
            if {$net eq "NULL"} { error "eco: port $name has no net" }
            return $net
        }
        pin - like {
            set net [[[db_find Inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: $name/$pin has no net" }
            return $net
        }
    }
    error "eco: unknown reference $ref"
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco: no cell $name" }
    return $master
}

# Connect or disconnect a pin; the scan enable and clock trees' nets are held against the
# repairs, so they are opened for the edit alone
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc detach {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

# Nets whose pins change are routed again
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}

puts "eco: [llength $eco_cells] cells, [llength $eco_registers] registers, [llength $eco_endpoints] endpoints in the patch"

# Slack through each net that the patch reads, before the edit, with wires estimated from the
# placement
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return ""
}

estimate_parasitics -placement
set slack_before {}
foreach cell $eco_cells {
    foreach {pin ref} [lindex $cell 2] {
        if {[lindex $ref 0] ni {net pin}} continue
        set net [ref_net $ref]
        set driver [driver_pin $net]
        if {$driver eq ""} continue
        dict set slack_before [$net getName] [get_property $driver slack_max]
    }
}

global_route -start_incremental

# Create a net for every signal that the patch adds
set new_nets {}
set net_count 0
foreach cell [concat $eco_cells $eco_registers] {
    foreach {pin ref} [lindex $cell 2] {
        if {[lindex $ref 0] ne "new"} continue
        set name [lindex $ref 1]
        if {[dict exists $new_nets $name]} continue
        incr net_count
        dict set new_nets $name [odb::dbNet_create $block ${prefix}net_$net_count]
    }
}

# Create the patch's cells under new names
set added {}
set cell_count 0
foreach cell $eco_cells {
    lassign $cell name master pins
    incr cell_count
    set inst [odb::dbInst_create $block [master_of $master] ${prefix}$cell_count]
    foreach {pin ref} $pins {
        set net [ref_net $ref]
        attach [$inst findITerm $pin] $net
        touch $net
    }
    lappend added $inst
    puts $report "added [$inst getName] $master for $name"
}

# Create the new registers as scan flops under the patched netlist's names. Clock, reset and
# scan enable are joined once they are placed, to the nearest branch of the tree that drives
# the same pin of the register that the patch names beside them.
set registers {}
set shared {}
foreach cell $eco_registers {
    lassign $cell name master pins
    set twin [string map {sg13g2_df sg13g2_sdf} $master]
    set inst [odb::dbInst_create $block [master_of $twin] [string map {[ \\[ ] \\]} $name]]
    foreach {pin ref} $pins {
        if {[lindex $ref 0] eq "like"} {
            dict set shared [$inst getName] $pin [db_find Inst [lindex $ref 1]]
            continue
        }
        set net [ref_net $ref]
        attach [$inst findITerm $pin] $net
        touch $net
    }
    lappend added $inst
    lappend registers $inst
    puts $report "added [$inst getName] $twin"
}

# Move each changed register's data pin to its new cone
set released {}
foreach point $eco_endpoints {
    lassign $point kind name pin ref
    if {$kind ne "pin"} { error "eco: endpoint $point is not a register pin" }
    set iterm [[db_find Inst $name] findITerm $pin]
    set old [$iterm getNet]
    detach $iterm
    set net [ref_net $ref]
    attach $iterm $net
    touch $net
    if {$old ne "NULL"} {
        lappend released $old
        touch $old
    }
}
puts "eco: [llength $added] cells added, [llength $eco_endpoints] register inputs moved"

# Remove the logic that drives nothing any more, with the antenna diodes on its nets
proc drives_nothing {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        return 0
    }
    return 1
}

set removed 0
set queue $released
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}] || ![drives_nothing $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            puts $report "removed [$inst getName] sg13g2_antennanp"
            odb::dbInst_destroy $inst
            incr removed
        } else {
            lappend drivers $inst
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || ![string match CORE* [$master getType]]} {
            error "eco: [$inst getName] would be removed but is a register or macro"
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend queue $input
                touch $input
            }
        }
        puts $report "removed [$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        incr removed
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: $removed cells that drove nothing removed"

set anchored {}

# Place each new cell at the mean of the cells that drive its inputs and take its outputs
proc mean_location {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        # an input looks at its driver, an output at its loads
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
            if {!$output && ![$other isOutputSignal]} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The new registers go beside the cells that ECO_REGISTER_NEAR names, at the end of the
# path that has the least time, and the new logic gathers between them and its other pins
proc centroid {pattern} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "eco: no cell matches $pattern" }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

foreach {pattern anchor} $::env(ECO_REGISTER_NEAR) {
    set location [centroid $anchor]
    foreach inst $registers {
        if {![string match $pattern [$inst getName]]} continue
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        lappend anchored $inst
    }
}

# A mean that falls on an SRAM or a partition goes to the nearest edge of that macro
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc off_macros {x y} {
    foreach box $::macros {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set edges [list [list [expr {$x - $x0}] [expr {$x0 - $::dbu}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $::dbu}] $y] \
                       [list [expr {$y - $y0}] $x [expr {$y0 - 4 * $::dbu}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $::dbu}]]]
        lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    }
    return [list $x $y]
}

for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $added {
        if {$inst in $anchored} continue
        set location [mean_location $inst]
        if {![llength $location]} continue
        $inst setLocation {*}[off_macros {*}$location]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "eco: [$inst getName] connects to nothing placed"
    }
}

# A net that the patch reads keeps its own loads alone where it lay on a path with little
# slack before the edit, where the patch's loads would take it over the fanout limit, or
# where they lie far from its driver: a buffer beside the driver takes the patch's pins, at
# most ECO_MAX_FANOUT of them
set isolated 0
set max_fanout $::env(ECO_MAX_FANOUT)

proc isolate {loads cell x y} {
    incr ::isolated
    insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name ${::prefix}isolate_$::isolated -net_name ${::prefix}isolate_net_$::isolated
    # the buffer drives the loads' net, whatever name it was given
    foreach iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    lappend ::added $buffer
    lappend ::anchored $buffer
    touch [[$buffer findITerm A] getNet]
    touch [[$buffer findITerm X] getNet]
}
dict for {name slack} $slack_before {
    set net [$block findNet $name]
    set loads {}
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        if {[$iterm getInst] in $added} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $loads]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    set reach 0
    foreach load $loads {
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] lx ly
        set reach [expr {max($reach, (abs($lx - $x) + abs($ly - $y)) / double($dbu))}]
    }
    if {$slack >= $::env(ECO_ISOLATE_SLACK) && $fanout <= $max_fanout && $reach <= $::env(ECO_ISOLATE_REACH_UM)} continue
    set cell [expr {$reach > $::env(ECO_ISOLATE_REACH_UM) ? $::env(ECO_ISOLATE_FAR_BUFFER) : $::env(ECO_ISOLATE_BUFFER)}]
    # the patch's pins in groups under the fanout limit, behind one more buffer where the
    # groups and the net's own loads would still be too many
    set count [llength $loads]
    set groups [expr {($count + $max_fanout - 1) / $max_fanout}]
    set split [expr {$count > $max_fanout}]
    if {$count > 1 && $fanout - $count + $groups > $max_fanout} {
        isolate $loads $cell $x $y
    } else {
        set split 1
    }
    if {$split} {
        for {set first 0} {$first < $count} {incr first $max_fanout} {
            isolate [lrange $loads $first [expr {$first + $max_fanout - 1}]] $cell $x $y
        }
    }
    puts $report [format "isolated %s, %.3f ns before the edit, fanout %d with %d of the patch, reach %.0f um, %s" \
        $name $slack $fanout [llength $loads] $reach $cell]
}
puts "eco: $isolated buffers take the patch's pins off nets with little slack, many loads or loads far away"

# Take out the fill cells around each new cell, so that the legalizer finds room there
set window_x [expr {$::env(ECO_FILL_WINDOW_UM) * $dbu}]
set window_y [expr {$::env(ECO_FILL_WINDOW_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set fills {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fills $inst
    }
}
set freed 0
foreach fill $fills {
    lassign [$fill getLocation] fx fy
    foreach inst $added {
        lassign [$inst getLocation] x y
        if {abs($fx - $x) <= $window_x && abs($fy - $y) <= $window_y} {
            puts $report "removed [$fill getName] [[$fill getMaster] getName]"
            odb::dbInst_destroy $fill
            incr freed
            break
        }
    }
}
puts "eco: $freed fill cells taken out around the new cells"

# Legalize the new cells with every other cell locked
set statuses {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}

# The driver behind a net through buffers and inverters, and whether it arrives inverted
proc tree_root {net} {
    set inverted 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { return [list port:[[lindex $bterms 0] getName] $inverted] }
            return [list none $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
            return [list [$inst getName]/[[$driver getMTerm] getName] $inverted]
        }
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
    }
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    return {}
}

proc sinks {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

# Branches of each tree, from the pin of every placed register of the top
set branches {}
foreach inst [$block getInsts] {
    if {$inst in $registers || ![[$inst getMaster] isSequential]} continue
    foreach pin {CLK RESET_B SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set branches $pin [[$iterm getNet] getName] [$iterm getNet]
    }
}
set roots {}
foreach {pin nets} $branches {
    foreach {name net} $nets {
        dict set roots $name [tree_root $net]
    }
}

# Join each new register's pin to the nearest branch with the beside register's root. Clock
# and reset branches must have room under the fanout limit; the scan enable is constant in
# both modes, and its tree's leaves already drive up to a dozen flops.
foreach inst $registers {
    lassign [$inst getLocation] x y
    set enable_from [lindex [dict values [dict get $shared [$inst getName]]] 0]
    foreach pin {CLK RESET_B SCE} {
        if {$pin eq "SCE"} {
            set beside $enable_from
        } else {
            set beside [dict get $shared [$inst getName] $pin]
        }
        set root [dict get $roots [[[$beside findITerm $pin] getNet] getName]]
        set best ""
        foreach {name net} [dict get $branches $pin] {
            if {[dict get $roots $name] ne $root} continue
            if {$pin ne "SCE" && [sinks $net] >= $max_fanout} continue
            set location [driver_location $net]
            if {![llength $location]} continue
            lassign $location dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "eco: no branch for [$inst getName]/$pin" }
        attach [$inst findITerm $pin] $best
        touch $best
        puts $report [format "%s %s %s, %d sinks, driver %.1f um away" [string tolower $pin] [$inst getName] \
            [$best getName] [sinks $best] [expr {$best_distance / double($dbu)}]]
    }
}

# Join the new registers to the scan chain just ahead of the nearest flop on the same clock
# tree, in order of their x
set xs {}
set ys {}
foreach inst $registers {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set clock_root [dict get $roots [[[[lindex $registers 0] findITerm CLK] getNet] getName]]
set follower ""
foreach inst [$block getInsts] {
    if {$inst in $registers} continue
    set data [$inst findITerm SCD]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [dict get $roots [$clock getName]] ne $clock_root} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$follower eq "" || $distance < $follower_distance} {
        set follower $inst
        set follower_distance $distance
    }
}
set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $registers]
set data [$follower findITerm SCD]
set net [$data getNet]
touch $net
foreach inst $ordered {
    attach [$inst findITerm SCD] $net
    set net [[$inst findITerm Q] getNet]
}
detach $data
attach $data $net
touch $net
# Find the chain by its scan input, through the flops and buffers ahead of the new ones
set net [[[lindex $ordered 0] findITerm SCD] getNet]
set chain ""
for {set step 0} {$step < 100000 && $chain eq ""} {incr step} {
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { set chain $index }
    }
    if {$chain ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "eco: the chain ahead of the new registers ends without a scan input" }
    if {[$driver findITerm SCD] ne "NULL"} {
        set net [[$driver findITerm SCD] getNet]
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
if {$chain eq ""} { error "eco: no scan input found ahead of the new registers" }
puts "eco: [llength $ordered] registers joined to scan chain $chain ahead of [$follower getName]"
puts $report "scan chain $chain gains [llength $ordered] ahead of [$follower getName]"

# Route the touched nets again
set rerouted 0
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
# Every other net keeps its wire through the route (held_route.tcl)
source [file join [file dirname [info script]] held_route.tcl]
set new_cells $registers
foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} { lappend new_cells $inst }
}
held_route::hold {apply {{net} { return 0 }}} $new_cells $::env(ECO_HOLD_MARGIN_UM) $::env(ECO_HOLD_FREE_LAYERS)
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt
held_route::release

# Fill and write
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
close $report
write_db $::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(ECO_OUT).sdc
