# swe_mapper global routing adjustments by region

# Offer every track where no cell stands
# The column gaps hold no cells, so their Metal2 and Metal3 need no room for pin access. With the
# placement's flat cuts the gaps' upright wires overflowed (11,735 tracks, all in the gaps and at
# the channels' ends), so global routing cuts by region and the gaps keep their whole capacity.
# The placement keeps the flat cuts, which spread the cells beside the gaps.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Find the SRAM columns: the gaps lie between them
set route_block [ord::get_db_block]
set route_dbu [$route_block getDbUnitsPerMicron]
set route_columns {}
foreach inst [$route_block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict set route_columns [$box xMin] [$box xMax]
}
set route_die [$route_block getDieArea]
set route_left [$route_die xMin]
set route_regions {}
set route_lefts [lsort -integer [dict keys $route_columns]]
foreach left [lrange $route_lefts 1 end] previous [lrange $route_lefts 0 end-1] {
    lappend route_regions [list $route_left [dict get $route_columns $previous]]
    set route_left $left
}
lappend route_regions [list $route_left [$route_die xMax]]

# Cut Metal2 and Metal3 where the cells' pins need them: everywhere but the gaps
foreach region $route_regions {
    lassign $region x1 x2
    set box [list [expr {double($x1) / $route_dbu}] [expr {double([$route_die yMin]) / $route_dbu}] \
                 [expr {double($x2) / $route_dbu}] [expr {double([$route_die yMax]) / $route_dbu}]]
    set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.45
    set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.2
}
