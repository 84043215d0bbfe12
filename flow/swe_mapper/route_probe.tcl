# swe_mapper global route of a placement

# Load the placement and route it globally with the flow's layers and adjustments
read_db $::env(STAGE_ODB)
set_thread_count $::env(STAGE_THREADS)
source $::env(SWE_FLOW_DIR)/fastroute.tcl
source $::env(SWE_FLOW_DIR)/route_layers.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORT_PREFIX).congestion.rpt \
    -guide_file $::env(REPORT_PREFIX).guide -verbose

# Count the routed wires against the free tracks at each channel cut
source $::env(SWE_FLOW_DIR)/route_cuts.tcl
