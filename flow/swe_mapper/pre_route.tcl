# swe_mapper before global routing

source $::env(SWE_FLOW_DIR)/partition_diodes.tcl
source $::env(SWE_FLOW_DIR)/route_layers.tcl
