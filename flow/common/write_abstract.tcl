# LEF abstract of a saved stage

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Close the partition's own routing layers over the whole core. Before routing they hold only
# the grid, and the top must not route there through the gaps.
set core [$block getCoreArea]
foreach name $::env(VIEW_CLOSED_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $name] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

# Write every other layer's shapes as they are, so that the top sees the grid's real via pads
# on Metal5 and can route between them
write_abstract_lef -bloat_factor 0 $::env(VIEW_LEF)
