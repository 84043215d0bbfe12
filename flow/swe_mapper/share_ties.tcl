# swe_mapper shared tie cells on the SRAMs

# Let one tie cell drive neighbouring tied pins of an SRAM
# The flow gives every tied pin a tie cell of its own, 206 for each SRAM and 4% of the top's cell
# area, which also crowd the pin edge that the read-data registers need. Up to the Liberty
# fanout limit of 8 pins of the same level within this span of each other along the pin edge
# share one cell. The shared cells and nets are kept from the repair, which would give each pin
# its own cell again.
set span $::env(SWE_TIE_SHARE_SPAN)
set fanout $::env(SWE_TIE_SHARE_FANOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
set kept 0
set held {}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} { lappend srams $inst }
}
foreach inst $srams {
    # Collect the tied pins by level, with their place along the pin edge
    set tied [dict create sg13g2_tielo {} sg13g2_tiehi {}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 2} continue
        set level [[$driver getMaster] getName]
        if {$level ni {sg13g2_tielo sg13g2_tiehi}} continue
        set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
        dict lappend tied $level [list [$box xMin] $iterm $driver $net]
    }

    # Group each level's pins from one end of the edge and keep the first cell of each group
    foreach level {sg13g2_tielo sg13g2_tiehi} {
        set first ""
        foreach pin [lsort -integer -index 0 [dict get $tied $level]] {
            lassign $pin x iterm driver net
            if {$first ne "" && $x - $first_x <= $span * $dbu && $members < $fanout} {
                $iterm disconnect
                $iterm connect $first
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                incr removed
                incr members
            } else {
                set first $net
                set first_x $x
                set members 1
                lappend held $driver $net
                incr kept
            }
        }
    }
}
# Hold the shared cells and nets once every pin is joined
foreach {driver net} $held {
    $driver setDoNotTouch 1
    $net setDoNotTouch 1
}
puts "share ties: $kept tie cells drive the SRAMs' tied pins, $removed removed"
