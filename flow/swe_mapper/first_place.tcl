# swe_mapper first placement, scan chains and scan enable tree

# Place once for the chains to follow; the pins are fixed, so the stock step placed nothing
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Stitch the top's chains by clock and location
source $::env(SWE_FLOW_DIR)/scan_stitch.tcl

# Buffer the scan enable
source $::env(FLOW_COMMON)/scan_enable_tree.tcl

# Free the scan enable's port net for repair
# The tree holds its buffers and their nets, but the port net runs to the level-2 buffers all
# along the strip, and held it reached a slew of 3.1 ns at the slow corner.
[[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet] setDoNotTouch 0

# Build the core reset's line to the partitions
source $::env(SWE_FLOW_DIR)/reset_line.tcl
