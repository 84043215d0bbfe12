# swe_mapper first placement, scan chains and scan enable tree

# Place once for the chains to follow; the pins are fixed, so the stock step placed nothing
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Stitch the top's chains by clock and location
source $::env(SWE_FLOW_DIR)/scan_stitch.tcl

# Buffer the scan enable
source $::env(FLOW_COMMON)/scan_enable_tree.tcl
