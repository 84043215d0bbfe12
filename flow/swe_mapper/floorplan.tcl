# swe_mapper macro placement and keep-outs

source $::env(SWE_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the SRAMs by bank index
set banks_placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    if {![regexp {u_bank(\d+)[./]} [$inst getName] -> bank]} {
        error "floorplan: SRAM [$inst getName] has no bank index in its name"
    }
    lassign $swe::bank_site($bank) column row
    set x $swe::column_x($column)
    set y $swe::row_y($row)
    puts "floorplan: bank $bank in column $column row $row ($swe::row_orient($row)) at $x $y"
    $inst setOrient $swe::row_orient($row)
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr banks_placed
}
if {$banks_placed != 16} {
    error "floorplan: placed $banks_placed SRAMs, expected 16"
}

# Place the partitions, pin edges toward the array
foreach name [lsort [array names swe::partition_site]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no partition instance $name"
    }
    lassign $swe::partition_site($name) x orient
    puts "floorplan: $name at $x $swe::partition_y ($orient)"
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($swe::partition_y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Block the keep-outs for placement
foreach box $swe::keepout {
    lassign $box kind x1 y1 x2 y2
    if {$x2 - $x1 < 0.01 || $y2 - $y1 < 0.01} continue
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
puts "floorplan: [llength $swe::keepout] keep-out boxes"

# Take the rows out of the column gaps
# No cell stands in a gap, and the supply rails of rows there would join the TopMetal1 straps
# through via stacks, which take upright tracks that the gaps' wires need.
set gap_rows 0
foreach box $swe::keepout {
    lassign $box kind x1 y1 x2 y2
    if {$kind ne "gap"} continue
    set gap_left [expr {round($x1 * $dbu)}]
    set gap_right [expr {round($x2 * $dbu)}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $gap_left || [$row_box xMin] >= $gap_right} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_left [$row_box xMin]
        set row_right [$row_box xMax]
        set y [$row_box yMin]
        odb::dbRow_destroy $row
        set sites [expr {($gap_left - $row_left) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_left $y $orient HORIZONTAL $sites $step
        }
        set start [expr {$row_left + (($gap_right - $row_left + $step - 1) / $step) * $step}]
        set sites [expr {($row_right - $start) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $sites $step
        }
        incr gap_rows
    }
}
puts "floorplan: rows cut at the column gaps in $gap_rows places"

# Hold the port data registers in their port columns
source $::env(SWE_FLOW_DIR)/fences.tcl

# Report the placed boxes
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "floorplan: %-28s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
