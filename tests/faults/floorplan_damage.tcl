# Floorplan damage for the check's fault test

# Rotate one SRAM and move one north pin to the west edge
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set sram [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]] 0]
set inst [$block findInst $sram]
$inst setPlacementStatus PLACED
$inst setOrient R90
puts "fault: $sram turned to R90"

set bterm [$block findBTerm in_valid]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $height}] [expr {$y + $width}]
}
puts "fault: in_valid moved from the north edge to the west edge"
write_db $::env(FAULT_OUT)
