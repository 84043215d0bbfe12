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
