# swe_mapper shared tie cells on the SRAMs

# Let one tie cell drive neighbouring tied pins of an SRAM
# The flow gives every tied pin a tie cell of its own, about 200 for each SRAM, which crowd the
# pin edge that the read-data registers need. Pins of the same level within this span of each
# other along the pin edge share one cell, so the shared net stays within a gcell or two.
set span 12.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
set kept 0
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
            if {$first ne "" && $x - $first_x <= $span * $dbu} {
                $iterm disconnect
                $iterm connect $first
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                incr removed
            } else {
                set first $net
                set first_x $x
                incr kept
            }
        }
    }
}
puts "share ties: $kept tie cells drive the SRAMs' tied pins, $removed removed"
