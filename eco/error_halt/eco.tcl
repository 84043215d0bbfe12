# Halt on error from the spare cells of the released top

# Load the released top and the patch
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(ECO_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set ::env(RC_VIAS) lef
source $::env(PROJECT_ROOT)/flow/common/corner_rc.tcl
set_thread_count $::env(ECO_THREADS)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_RECORD) w]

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
    if {$net eq "NULL"} return
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
    touch $net
}

set touched {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Whether a wire has a shape on the layers that the change keeps
proc on_kept_layers {wire} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer in $::env(ECO_KEEP_LAYERS)} { return 1 }
        }
    }
    return 0
}

proc net_kept {net} {
    return [expr {[$net getWire] ne "NULL" && [on_kept_layers [$net getWire]]}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

puts "eco: [llength $eco_gates] gates, [llength $eco_registers] registers, [llength $eco_endpoints] pins to move"

# Free spare cells by type: a spare drives nothing, and one whose tie cell's wire reaches the
# kept layers is left alone
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [net_kept [$iterm getNet]]} { set used 1 }
    }
    if {!$used} { dict lappend free $master $inst }
}

# A spare with a signal pin under the lower-layer wire of a net that reaches the kept layers is
# left alone too: that wire stays, and would shut the pin in
set bin [expr {20 * $dbu}]
set spare_bins {}
foreach {master insts} $free {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
                for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
                    dict lappend spare_bins $i,$j $iterm
                }
            }
        }
    }
}
set blocked {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || ![net_kept $net]} continue
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni $::env(ECO_HOLD_FREE_LAYERS)} continue
        for {set i [expr {[$shape xMin] / $bin}]} {$i <= [$shape xMax] / $bin} {incr i} {
            for {set j [expr {[$shape yMin] / $bin}]} {$j <= [$shape yMax] / $bin} {incr j} {
                if {![dict exists $spare_bins $i,$j]} continue
                foreach iterm [dict get $spare_bins $i,$j] {
                    set box [$iterm getBBox]
                    if {[$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin] && \
                            [$shape yMin] <= [$box yMax] && [$shape yMax] >= [$box yMin]} {
                        dict set blocked [[$iterm getInst] getName] 1
                    }
                }
            }
        }
    }
}
foreach {master insts} $free {
    set open {}
    foreach inst $insts {
        if {![dict exists $blocked [$inst getName]]} { lappend open $inst }
    }
    dict set free $master $open
    puts "eco: [llength $open] free spare $master, [expr {[llength $insts] - [llength $open]}] under kept wire"
}

# The patch's gates and registers by the signal that each drives, with the rule that places each
set items {}
foreach gate $eco_gates {
    lassign $gate name master pins near
    dict set items $name [list gate $master $pins $near]
}
foreach register $eco_registers {
    lassign $register rtl name pins near
    set master [[[lindex [dict get $free sg13g2_sdfrbpq_1] 0] getMaster] getName]
    dict set items $name [list register $master $pins $near]
}

# Loads of each signal: pins of the database, and the patch's own gates
set loads {}
foreach {name item} $items {
    foreach {pin ref} [lindex $item 2] {
        lassign $ref kind signal
        if {$kind eq "new"} { dict lappend loads $signal $name }
    }
}
foreach point $eco_endpoints {
    lassign $point inst pin ref
    dict lappend loads [lindex $ref 1] [db_find Inst $inst]
}

proc driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

# Places that an item's rule reads: the drivers of its inputs, its loads, or for a repeater the
# mean of each, whose midpoint it takes
proc input_points {name} {
    set points {}
    set waiting 0
    foreach {pin ref} [lindex [dict get $::items $name] 2] {
        lassign $ref kind signal
        if {$kind eq "new"} {
            if {[dict exists $::places $signal]} { lappend points [dict get $::places $signal] } else { incr waiting }
        } else {
            set location [driver_center [db_find Net $signal]]
            if {[llength $location]} { lappend points $location }
        }
    }
    return [list $points $waiting]
}

proc load_points {name} {
    set points {}
    set waiting 0
    foreach load [expr {[dict exists $::loads $name] ? [dict get $::loads $name] : {}}] {
        if {[dict exists $::items $load]} {
            if {[dict exists $::places $load]} { lappend points [dict get $::places $load] } else { incr waiting }
        } else {
            lappend points [center $load]
        }
    }
    return [list $points $waiting]
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc rule_points {name} {
    set near [lindex [dict get $::items $name] 3]
    if {$near eq "inputs"} { return [input_points $name] }
    if {$near eq "loads"} { return [load_points $name] }
    lassign [input_points $name] inputs waiting_inputs
    lassign [load_points $name] outputs waiting_loads
    if {![llength $inputs] || ![llength $outputs]} {
        return [list {} [expr {$waiting_inputs + $waiting_loads + 1}]]
    }
    return [list [list [mean $inputs] [mean $outputs]] [expr {$waiting_inputs + $waiting_loads}]]
}

# Give each gate the free spare of its type nearest its loads, with near=inputs nearest the
# drivers of its inputs, and with near=middle halfway between, so that the gates that read the
# register file stand by it and one gate drives each long wire, repeated halfway. The gates
# take their spares in the patch's order, the most critical first, each by the places of its
# loads or drivers that are already known; a gate with none known yet waits for them.
set places {}
set spare_of {}
set left $eco_order
while {[llength $left]} {
    set ready ""
    foreach name $left {
        if {[llength [lindex [rule_points $name] 0]]} {
            set ready $name
            break
        }
    }
    if {$ready eq ""} { error "eco: no place known for any of $left" }
    lassign [rule_points $ready] points waiting
    if {![llength $points]} { error "eco: $ready has no place to go by" }
    lassign [mean $points] cx cy
    lassign [dict get $items $ready] kind master pins near
    set best ""
    foreach inst [dict get $free $master] {
        lassign [center $inst] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no free spare $master for $ready" }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set spare_of $ready $best
    dict set places $ready [center $best]
    set left [lsearch -all -inline -not -exact $left $ready]
    puts [format "eco: %s takes %s (%s), %.1f um from the mean of its %s (%d)" $ready [$best getName] $master \
        [expr {$best_distance / double($dbu)}] [dict get {inputs drivers loads loads middle "drivers and loads"} $near] \
        [llength $points]]
    puts $report [format "used %s %s %s %.1f" [$best getName] $master $ready [expr {$best_distance / double($dbu)}]]
}

global_route -start_incremental

# A net for every signal of the patch, named by its role
set new_nets {}
foreach name [dict keys $items] {
    dict set new_nets $name [odb::dbNet_create $block ${prefix}$name]
}

proc ref_net {ref} {
    lassign $ref kind name
    switch $kind {
        new { return [dict get $::new_nets $name] }
        net { return [db_find Net $name] }
    }
    error "eco: unknown reference $ref"
}

# Wire the spares: the inputs leave their tie cells, and the output drives the patch's net
# The spare gates are held against the flow's repairs, and opened for the edit alone.
foreach {name item} $items {
    lassign $item kind master pins near
    set inst [dict get $spare_of $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin ref} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
        detach $iterm
        set net [ref_net $ref]
        attach $iterm $net
        touch $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            detach $iterm
            attach $iterm [dict get $new_nets $name]
            touch [dict get $new_nets $name]
        }
    }
    $inst setDoNotTouch $held
}

# Move the changed register inputs and the loads of the replaced signal
set released {}
foreach point $eco_endpoints {
    lassign $point inst pin ref
    set iterm [[db_find Inst $inst] findITerm $pin]
    lappend released [$iterm getNet]
    detach $iterm
    set net [ref_net $ref]
    attach $iterm $net
    touch $net
}

# Cut a gate that now drives nothing from the nets that it reads, and tie its inputs to the
# nearest spare tie-low cell, so that it loads no path; an input on a net with wire on the kept
# layers stays, since that net may not change
foreach net [lsort -unique $released] {
    if {[llength [$net getITerms]] != 1} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[[$driver getMaster] isSequential]} continue
    lassign [center $driver] x y
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [net_kept [$iterm getNet]]} continue
        set best ""
        foreach tie [$block getInsts] {
            if {![string match spare_*_tielo_* [$tie getName]]} continue
            set tie_net [[$tie findITerm L_LO] getNet]
            if {[llength [$tie_net getITerms]] > 8} continue
            lassign [center $tie] tx ty
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $tie_net
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "eco: no spare tie cell for [$driver getName]" }
        detach $iterm
        attach $iterm $best
        touch $best
        puts $report [format "tied %s/%s %s %.1f" [$driver getName] [[$iterm getMTerm] getName] [$best getName] \
            [expr {$best_distance / double($dbu)}]]
    }
}

# The driver behind a net through buffers and inverters
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { return port:[[lindex $bterms 0] getName] }
            return none
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
            return [$inst getName]/[[$driver getMTerm] getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    return {}
}

# Join each register's reset and scan enable to the nearest branch of the trees that drive the
# register beside it in the RTL, a reset branch with room under the fanout limit; its clock pin
# is already on a leaf of the tree. The scan enable is constant in both modes, and its tree's
# leaves already drive up to a dozen flops.
foreach register $eco_registers {
    lassign $register rtl name pins
    set inst [dict get $spare_of $name]
    set beside [db_find Inst $::env(ECO_REGISTER_BESIDE)]
    set clock_root [tree_root [[$inst findITerm CLK] getNet]]
    if {$clock_root ne [tree_root [[$beside findITerm CLK] getNet]]} {
        error "eco: [$inst getName] is clocked from $clock_root, not as [$beside getName]"
    }
    lassign [center $inst] x y
    foreach pin {RESET_B SCE} {
        set root [tree_root [[$beside findITerm $pin] getNet]]
        set best ""
        set seen {}
        foreach other [$block getInsts] {
            if {![[$other getMaster] isSequential] || [string match spare_* [$other getName]]} continue
            set iterm [$other findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {[tree_root $net] ne $root || [net_kept $net]} continue
            if {$pin eq "RESET_B" && [llength [$net getITerms]] - 1 >= $::env(ECO_MAX_FANOUT)} continue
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
        detach [$inst findITerm $pin]
        attach [$inst findITerm $pin] $best
        touch $best
        puts $report [format "%s %s %s, %d sinks, driver %.1f um away" [string tolower $pin] [$inst getName] \
            [$best getName] [expr {[llength [$best getITerms]] - 1}] [expr {$best_distance / double($dbu)}]]
    }

    # Join the scan chain just ahead of the nearest flop on the same clock tree whose scan input
    # has no wire on the kept layers
    set follower ""
    foreach other [$block getInsts] {
        if {$other eq $inst || [string match spare_* [$other getName]]} continue
        set data [$other findITerm SCD]
        if {$data eq "NULL" || [$data getNet] eq "NULL" || [net_kept [$data getNet]]} continue
        set clock [[$other findITerm CLK] getNet]
        if {$clock eq "NULL" || [tree_root $clock] ne $clock_root} continue
        lassign [center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$follower eq "" || $distance < $follower_distance} {
            set follower $other
            set follower_distance $distance
        }
    }
    set data [$follower findITerm SCD]
    set net [$data getNet]
    detach [$inst findITerm SCD]
    attach [$inst findITerm SCD] $net
    touch $net
    detach $data
    attach $data [[$inst findITerm Q] getNet]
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
        if {$driver eq ""} { error "eco: the chain ahead of [$inst getName] ends without a scan input" }
        if {[$driver findITerm SCD] ne "NULL"} {
            set net [[$driver findITerm SCD] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    if {$chain eq ""} { error "eco: no scan input found ahead of [$inst getName]" }
    puts [format "eco: %s joins scan chain %s ahead of %s, %.1f um away" [$inst getName] $chain [$follower getName] \
        [expr {$follower_distance / double($dbu)}]]
    puts $report "scan chain $chain gains 1 ahead of [$follower getName]"
}

# Route the touched nets again on Metal2 to Metal4, every other net's wire held. A touched net
# with wire on the kept layers would lose it, so the patch must not touch one.
set kept {}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL" && [on_kept_layers [$net getWire]]} { lappend kept [$net getName] }
}
if {[llength $kept]} { error "eco: the patch touches nets with wire on $::env(ECO_KEEP_LAYERS): $kept" }
set rerouted 0
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
source $::env(ECO_HELD_ROUTE)
set used_cells [dict values $spare_of]
held_route::hold {apply {{net} { return 0 }}} $used_cells $::env(ECO_HOLD_MARGIN_UM) $::env(ECO_HOLD_FREE_LAYERS)

# A net left free beside a spare keeps its wire too where it reaches the kept layers
set also_held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || ![on_kept_layers $wire]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    held_route::copy_shapes $wire $swire
    $wire detach
    $net setSpecial
    lappend held_route::held [list $net $wire $swire]
    incr also_held
}
puts "eco: $also_held nets beside the spares held for their wire on $::env(ECO_KEEP_LAYERS)"
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt \
    -top_routing_layer $::env(ECO_MAX_LAYER)
held_route::release

# Timing on the router's extraction
extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES)
puts [format "eco: setup %.3f ns (%.3f ns total), hold %.3f ns" [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min]]
foreach net [dict values $new_nets] {
    set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    puts [format "eco: %s, slack %.3f ns" [$net getName] [get_property $pin slack_max]]
}

global_connect
check_placement
close $report
write_db $::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(ECO_OUT).sdc
