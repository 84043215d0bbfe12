# Scan chain stitching by location

# Chains split the flops by height into equal parts, chain 0 lowest. Each starts in its band
# nearest the middle of the block, where the scan pins are, and snakes outwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN_CHAINS: chain i runs from SCAN_IN_PORT[i] to SCAN_OUT_PORT[i]
set chains $::env(SCAN_CHAINS)

# SCAN_DATA_PIN and SCAN_Q_PIN: scan input of a scan flop, and the output that feeds the next
set data_pin $::env(SCAN_DATA_PIN)
set q_pin $::env(SCAN_Q_PIN)

# SCAN_BAND: height of the bands that a chain snakes through, um
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

# Collect the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm $data_pin] eq "NULL"} continue
    if {![$inst isPlaced]} {
        error "scan stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
if {$total < $chains} {
    error "scan stitch: $total scan flops for $chains chains"
}

# Pair each synchronizer first stage with the flop that it feeds
# SCAN_SYNC_FIRST: patterns of first stages. Each is followed in its chain by its second stage
# (found by SCAN_D_PIN), so that no chain ends on one.
set follower {}
foreach flop $flops {
    set inst [lindex $flop 0]
    set name [$inst getName]
    set first 0
    foreach pattern $::env(SCAN_SYNC_FIRST) {
        if {[string match $pattern $name]} { set first 1 }
    }
    if {!$first} continue
    set next ""
    foreach iterm [[[$inst findITerm $q_pin] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq $::env(SCAN_D_PIN) && [[$iterm getInst] findITerm $data_pin] ne "NULL"} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        error "scan stitch: synchronizer stage $name feeds no flop"
    }
    dict set follower $inst $next
}
set followers [dict values $follower]

# Order each chain
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set per_chain [expr {($total + $chains - 1) / $chains}]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {min($total, ($chain + 1) * $per_chain) - 1}]]
    set banded {}
    foreach flop $members {
        lassign $flop inst x y
        if {$inst in $followers} continue
        set distance [expr {abs($y - $middle) / $band}]
        dict lappend banded $distance $flop
    }
    set order {}
    set rising 1
    foreach distance [lsort -integer [dict keys $banded]] {
        set row [lsort -integer -index 1 [dict get $banded $distance]]
        if {!$rising} { set row [lreverse $row] }
        set rising [expr {!$rising}]
        foreach flop $row {
            set inst [lindex $flop 0]
            lappend order $inst
            while {[dict exists $follower $inst]} {
                set inst [dict get $follower $inst]
                lappend order $inst
            }
        }
    }
    lappend orders $order
}

# Free a chain output from the tie that the RTL put on it, and the buffers behind the tie
proc scan_stitch_free_port {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set iterm [lindex [$net getITerms] 0]
        if {![$iterm isOutputSignal]} break
        set driver [$iterm getInst]
        set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : "NULL"} }]
        puts "scan stitch: [$driver getName] ([[$driver getMaster] getName]) drove [$bterm getName] and goes"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [lindex [lsearch -all -inline -not $inputs NULL] 0]
        if {$net eq ""} break
    }
}

# Wire the chains
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan stitch: chain $chain has no ports"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $net
    }
    foreach inst $order {
        set data [$inst findITerm $data_pin]
        if {[$data getNet] ne "NULL"} { $data disconnect }
        $data connect $net
        set net [[$inst findITerm $q_pin] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm $q_pin] connect $net
        }
    }
    scan_stitch_free_port $block $out_port
    $out_port connect $net
    puts "scan stitch: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
