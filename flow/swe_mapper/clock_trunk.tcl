# swe_mapper clock trunk and taps

source $::env(SWE_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell [$db findMaster $::env(SWE_CLOCK_TRUNK_CELL)]
set tap_cell [$db findMaster $::env(SWE_CLOCK_TAP_CELL)]

# New buffer at a place in microns, from an input net to a new output net
# The net's name differs from the buffer's: the sign-off's extraction left nets that share a
# name with an instance without parasitics.
# Buffers given one place stand in two columns, one to a row pair, so that no rail segment
# feeds two drive-16 cells: the hub's ten buffers on one rail gave the top its worst IR drop.
set ::clock_stack [dict create]
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set key [format "%.2f,%.2f" $x $y]
    set count [expr {[dict exists $::clock_stack $key] ? [dict get $::clock_stack $key] : 0}]
    dict set ::clock_stack $key [expr {$count + 1}]
    set level [expr {$count / 2}]
    set step [expr {($level + 1) / 2 * ($level % 2 ? 1 : -1)}]
    set x [expr {$x + ($count % 2) * $::env(SWE_CLOCK_STACK_COLUMN)}]
    set y [expr {$y + $step * 2 * $swe::row_height}]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach mterm [$master getMTerms] {
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input
        } else {
            $iterm connect $output
        }
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# The clock's sinks, by kind
set clock_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set gate_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $::env(SWE_PARTITION_MASTER)} {
        dict set partition_pins [$inst getName] $iterm
    } elseif {[$master getName] eq $::env(SWE_CLOCK_GATE_CELL)} {
        lappend gate_pins $iterm
    } else {
        lappend sinks $iterm
    }
}
puts "clock trunk: [dict size $partition_pins] partitions, [llength $gate_pins] clock gates, [llength $sinks] registers and SRAMs"

# Trunk along channel B
# The partitions' own trees take about 1 ns, so their pins are fed first: the root in the west
# port column feeds P0 and P1, and an express run with one repeater at the centre column feeds
# P2 and P3 from the east port column. The top's sinks hang from a hub at the centre, whose two
# arms reach the W and E columns at the same delay, so the array and both port columns start
# level and only the leaves and gates differ.
lassign $swe::channel_box(B) - channel_bottom - channel_top
set trunk_y [expr {($channel_bottom + $channel_top) / 2.0}]
set half_sram [expr {$swe::sram_width / 2.0}]
set node_x [dict create \
    root [expr {$swe::x_port_west + $swe::port_west / 2.0}] \
    express [expr {$swe::x_c + $half_sram}] \
    express_east [expr {$swe::x_port_east + $swe::port_east / 2.0}] \
    hub [expr {$swe::x_c + $half_sram}] \
    W [expr {$swe::x_w + $half_sram}] \
    E [expr {$swe::x_e + $half_sram}]]
foreach {node from} {root {} express root express_east express hub express W hub E hub} {
    set input [expr {$from eq "" ? $clock_net : [dict get $node_net $from]}]
    dict set node_net $node [clock_buffer clk_trunk_$node $trunk_cell [dict get $node_x $node] $trunk_y $input]
}

# Keep a free track on each side of the trunk's wires
create_ndr -name TRUNK_2S -spacing *2
set trunk_nets [list [$clock_net getName]]
foreach node [dict keys $node_net] {
    lappend trunk_nets [[dict get $node_net $node] getName]
}
foreach net $trunk_nets {
    assign_ndr -ndr TRUNK_2S -net $net
}
puts "clock trunk: double spacing on [join $trunk_nets {, }]"

# Region of a sink: its port column, or its SRAM column and channel, or a logic slot of column C
proc sink_region {x y} {
    if {$x < $swe::x_w} { return west_port }
    if {$x >= $swe::x_port_east} { return east_port }
    set column [expr {$x < $swe::x_c ? "W" : ($x < $swe::x_e ? "C" : "E")}]
    if {$column eq "C"} {
        if {$y >= [lindex $swe::slot_box(writer) 1]} { return C_writer }
        if {$y <= [lindex $swe::slot_box(regression) 3]} { return C_regression }
    }
    set best ""
    foreach channel {A B C} {
        lassign $swe::channel_box($channel) - bottom - top
        set distance [expr {abs($y - ($bottom + $top) / 2.0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $channel
            set best_distance $distance
        }
    }
    return ${column}_$best
}

# Trunk node that feeds a region: the hub for column C, the W and E arms for their columns and
# the port columns beside them
proc region_node {region} {
    switch -glob -- $region {
        C_* { return hub }
        W_* - west_port { return W }
        default { return E }
    }
}

proc pin_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Group the registers and SRAMs by region
set regions [dict create]
foreach iterm $sinks {
    lassign [pin_location $iterm] x y
    dict lappend regions [sink_region $x $y] $iterm
}

# One tap for each region, beside its trunk node, or in its own port column
set tap_nets {}
foreach region [lsort [dict keys $regions]] {
    set node [region_node $region]
    set x [dict get $node_x $node]
    if {$region eq "west_port"} { set x [dict get $node_x root] }
    if {$region eq "east_port"} { set x [dict get $node_x express_east] }
    set net [clock_buffer clk_tap_$region $tap_cell $x $trunk_y [dict get $node_net $node]]
    move_sinks [dict get $regions $region] $net
    lappend tap_nets [$net getName]
    puts [format "clock trunk: tap %s from node %s, %d sinks" $region $node [llength [dict get $regions $region]]]
}

# Clock gates: one feed for the gates of each column, port columns with their neighbours
# A gate and the tree below it take longer than a tap's leaves, so the feeds start one level
# higher than the taps, at the express repeater beside the hub, and stand there too, so that the
# express run keeps a short load.
set gates [dict create]
foreach iterm $gate_pins {
    lassign [pin_location $iterm] x y
    dict lappend gates [region_node [sink_region $x $y]] $iterm
}
set gated_nets {}
foreach node [lsort [dict keys $gates]] {
    set net [clock_buffer clk_gates_$node $tap_cell [dict get $node_x express] $trunk_y [dict get $node_net express]]
    move_sinks [dict get $gates $node] $net
    foreach iterm [dict get $gates $node] {
        set gated [[[$iterm getInst] findITerm $::env(SWE_CLOCK_GATE_OUTPUT)] getNet]
        lappend gated_nets [$gated getName]
    }
    puts "clock trunk: [llength [dict get $gates $node]] clock gates of node $node's regions fed from the express repeater"
}

# Partition taps: P0 and P1 from the root, P2 and P3 from the express run's east end
# The pins of P0 and P3 face plain channels, where no cell stands, so their drivers sit in the
# port columns and reach across the inner partitions.
foreach name [lsort [dict keys $partition_pins]] {
    set iterm [dict get $partition_pins $name]
    lassign [pin_location $iterm] x y
    set node [expr {$x < $swe::x_w ? "root" : "express_east"}]
    set net [clock_buffer clk_tap_$name $trunk_cell [dict get $node_x $node] $y [dict get $node_net $node]]
    move_sinks [list $iterm] $net
    puts "clock trunk: $name fed from node $node"
}

# The tree builder builds the leaves below the taps and the clock gates, and the other clocks
# from their ports
set other_clocks {}
foreach name $::env(SWE_OTHER_CLOCKS) {
    lappend other_clocks [[[$block findBTerm $name] getNet] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat $tap_nets $gated_nets $other_clocks]]]
puts "clock trunk: [llength $tap_nets] taps, [llength $gated_nets] gated nets and [llength $other_clocks] other clocks for the tree builder"
