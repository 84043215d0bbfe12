# First placement, scan stitching and the scan enable tree

# Place once for the chains to follow; the pins are fixed, so the stock step placed nothing
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Stitch the chains by location
source $::env(FLOW_COMMON)/scan_stitch.tcl

# Buffer the scan enable
source $::env(FLOW_COMMON)/scan_enable_tree.tcl

# Buffer the ports under case analysis, which the stock port buffering passes over
source $::env(FLOW_COMMON)/case_port_buffers.tcl
