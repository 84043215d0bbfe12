# swe_mapper floorplan additions

# Place the pins from the pin order
source $::env(SWE_FLOW_DIR)/pins.tcl

# Share tie cells between neighbouring SRAM pins
source $::env(SWE_FLOW_DIR)/share_ties.tcl

# Swap to scan flops ahead of the power grid
source $::env(FLOW_COMMON)/scan_swap.tcl
