# swe_mapper power grid

source $::env(SWE_FLOW_DIR)/geometry.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the core grid's TopMetal1 off the partitions
# The partitions' own TopMetal1 straps are their supply pins, so these blockages stand only
# while the grid is built and pdn_post.tcl removes them.
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "swe_correlator"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Core grid: Metal1 rails, TopMetal1 straps outside the partitions, TopMetal2 over the whole die
# TopMetal2 straps stay 4 um wide, under the 5 um at which the kit's wide-line spacing rule
# (TM2.bR) starts, and each VDD strap lies 18.9 um from the next VSS strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 14.9 -pitch 37.8 -offset 9.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# Metal5 straps cross the SRAM's upright Metal4 supply pins. VDD! runs from the pin edge to
# 38.8 um and VDDARRAY! from 45.5 um to the far edge, so one group of two VDD/VSS pairs lies
# 6 to 32 um from the pin edge and another 4 to 30 um from the far edge. The 56.8 um between
# the groups stay free of straps, a band of Metal5 tracks over each SRAM row for the crossbar.
# An offset places a strap's centre line.
set strap_width 2.0
set pair_spacing 6.0
set pair_pitch 16.0
set group_height [expr {$pair_pitch + $pair_spacing + 2 * $strap_width}]
set near_offset [expr {6.0 + $strap_width / 2}]
set far_offset [expr {4.0 + $strap_width / 2}]
foreach orient {R0 MX} {
    if {$orient eq "R0"} {
        set offsets [list $near_offset [expr {$swe::sram_height - $far_offset - $group_height + $strap_width}]]
    } else {
        set offsets [list $far_offset [expr {$swe::sram_height - $near_offset - $group_height + $strap_width}]]
    }
    define_pdn_grid -name sram_$orient -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -orient $orient \
        -voltage_domains CORE -grid_over_boundary
    foreach offset $offsets {
        add_pdn_stripe -grid sram_$orient -layer Metal5 -width $strap_width -spacing $pair_spacing \
            -pitch $pair_pitch -offset $offset -number_of_straps 2 -starts_with POWER
    }
    add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}

# Partition grid: TopMetal2 straps onto the partitions' TopMetal1 straps
define_pdn_grid -name partition -macro -cells swe_correlator -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
