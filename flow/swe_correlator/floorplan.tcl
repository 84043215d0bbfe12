# Partition floorplan additions

# Place the pins from the pin order
source $::env(FLOW_COMMON)/place_pins.tcl

# Swap to scan flops ahead of the power grid
source $::env(FLOW_COMMON)/scan_swap.tcl
