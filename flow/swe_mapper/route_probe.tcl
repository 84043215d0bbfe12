# swe_mapper global route of a placement

# Load the placement and route it globally, signals on Metal2 to Metal5
read_db $::env(STAGE_ODB)
set_thread_count $::env(STAGE_THREADS)
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route -allow_congestion -congestion_report_file $::env(REPORT_PREFIX).congestion.rpt -verbose
