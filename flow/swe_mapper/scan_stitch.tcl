# swe_mapper scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set data_pin $::env(SCAN_DATA_PIN)
set q_pin $::env(SCAN_Q_PIN)
set strip [expr {round($::env(SCAN_BAND) * $dbu)}]
# Split the top's chains by clock so that no chain crosses a domain
# The partitions' chains 0 to 7 are wired in the RTL and stay as they are.
array set chain_clock {8 core_clk 9 core_clk 10 ctrl_clk}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc swe_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            foreach input [[$candidate getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}

# Collect the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm $data_pin] eq "NULL"} continue
    if {![$inst isPlaced]} {
        error "scan stitch: [$inst getName] is not placed"
    }
    set clock [swe_clock_port [$inst findITerm CLK]]
    if {$clock ni {core_clk ctrl_clk}} {
        error "scan stitch: [$inst getName] is clocked from '$clock'"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pair each synchronizer first stage with the flop that it feeds, so no chain ends on one
set follower {}
foreach flops [dict values $domains] {
    foreach flop $flops {
        set inst [lindex $flop 0]
        set first 0
        foreach pattern $::env(SCAN_SYNC_FIRST) {
            if {[string match $pattern [$inst getName]]} { set first 1 }
        }
        if {!$first} continue
        foreach iterm [[[$inst findITerm $q_pin] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq $::env(SCAN_D_PIN) && [[$iterm getInst] findITerm $data_pin] ne "NULL"} {
                dict set follower $inst [$iterm getInst]
            }
        }
        if {![dict exists $follower $inst]} {
            error "scan stitch: synchronizer stage [$inst getName] feeds no flop"
        }
    }
}
set followers [dict values $follower]

# Order a band's flops in strips across the die, snaking, west to east or back
proc swe_snake {flops strip eastward follower followers} {
    set strips {}
    foreach flop $flops {
        lassign $flop inst x y
        if {$inst in $followers} continue
        dict lappend strips [expr {$x / $strip}] $flop
    }
    set keys [lsort -integer [dict keys $strips]]
    if {!$eastward} { set keys [lreverse $keys] }
    set order {}
    set rising 1
    foreach key $keys {
        set column [lsort -integer -index 2 [dict get $strips $key]]
        if {!$rising} { set column [lreverse $column] }
        set rising [expr {!$rising}]
        foreach flop $column {
            set inst [lindex $flop 0]
            lappend order $inst
            while {[dict exists $follower $inst]} {
                set inst [dict get $follower $inst]
                lappend order $inst
            }
        }
    }
    return $order
}

# Split each clock's flops into its chains by height, and each chain into an outward and a
# return band, so that a chain leaves the west edge and comes back to it
set orders {}
foreach clock {core_clk ctrl_clk} {
    set chains {}
    foreach {chain name} [array get chain_clock] {
        if {$name eq $clock} { lappend chains $chain }
    }
    set chains [lsort -integer $chains]
    set flops [lsort -integer -index 2 [dict get $domains $clock]]
    set per_chain [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]
    foreach chain $chains {
        set members [lrange $flops [expr {($chain - [lindex $chains 0]) * $per_chain}] \
            [expr {($chain - [lindex $chains 0] + 1) * $per_chain - 1}]]
        set half [expr {[llength $members] / 2}]
        set outward [swe_snake [lrange $members 0 [expr {$half - 1}]] $strip 1 $follower $followers]
        set back [swe_snake [lrange $members $half end] $strip 0 $follower $followers]
        dict set orders $chain [concat $outward $back]
    }
}

# Free a chain output from the tie that the RTL put on it
proc swe_free_port {bterm} {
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
dict for {chain order} $orders {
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
    swe_free_port $out_port
    $out_port connect $net
    puts "scan stitch: chain $chain on $chain_clock($chain) has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
