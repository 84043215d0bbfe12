# swe_mapper power grid, after pdngen

# Remove the TopMetal1 blockages over the partitions
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne "TopMetal1"} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
}
puts "pdn: removed $removed TopMetal1 blockages over the partitions"
