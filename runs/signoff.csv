name,figure,value
swe_correlator,bench_cycles,291152
swe_correlator,bench_cycles_per_pixel,403.8
swe_correlator,bench_lag_lanes,4
swe_correlator,cell_area_um2,441877
swe_correlator,core_area_um2,729367
swe_correlator,die_area_um2,744775
swe_correlator,excepted_endpoints,300
swe_correlator,exceptions,8
swe_correlator,hold_slack_ns,0.077881
swe_correlator,max_delays_ns,7.5
swe_correlator,period_ns,7.5
swe_correlator,power_mw,19.974
swe_correlator,setup_slack_ns,0.728504
swe_correlator,synth_cells,18148
swe_correlator,timed_endpoints,18239
swe_correlator,wire_length_um,932723
swe_mapper,bench_cycles,291152
swe_mapper,bench_cycles_per_pixel,403.8
swe_mapper,bench_lag_lanes,4
swe_mapper,cell_area_um2,537766
swe_mapper,core_area_um2,6.56913e+06
swe_mapper,cycles_per_pixel_at_8_lanes,201.9
swe_mapper,die_area_um2,6.72069e+06
swe_mapper,excepted_endpoints,2432
swe_mapper,exceptions,16
swe_mapper,hold_slack_ns,0.095329
swe_mapper,max_delays_ns,7.5
swe_mapper,period_ns,7.5
swe_mapper,power_mw,101.098
swe_mapper,setup_slack_ns,0.208596
swe_mapper,synth_cells,20726
swe_mapper,timed_endpoints,21196
swe_mapper,wire_length_um,5.48975e+06
swe_mapper_confidence_threshold,bench_cycles,291131
swe_mapper_confidence_threshold,bench_cycles_per_pixel,403.8
swe_mapper_confidence_threshold,bench_lag_lanes,4
swe_mapper_confidence_threshold,cell_area_um2,545886
swe_mapper_confidence_threshold,core_area_um2,6.56913e+06
swe_mapper_confidence_threshold,cycles_per_pixel_at_8_lanes,201.9
swe_mapper_confidence_threshold,die_area_um2,6.72069e+06
swe_mapper_confidence_threshold,excepted_endpoints,2422
swe_mapper_confidence_threshold,exceptions,16
swe_mapper_confidence_threshold,hold_slack_ns,0.094517
swe_mapper_confidence_threshold,max_delays_ns,7.5
swe_mapper_confidence_threshold,period_ns,7.5
swe_mapper_confidence_threshold,power_mw,122.436
swe_mapper_confidence_threshold,setup_slack_ns,0.126088
swe_mapper_confidence_threshold,synth_cells,21118
swe_mapper_confidence_threshold,timed_endpoints,21070
swe_mapper_confidence_threshold,wire_length_um,5.7325e+06
swe_mapper_error_halt,bench_cycles,291131
swe_mapper_error_halt,bench_cycles_per_pixel,403.8
swe_mapper_error_halt,bench_lag_lanes,4
swe_mapper_error_halt,cell_area_um2,545886
swe_mapper_error_halt,core_area_um2,6.56913e+06
swe_mapper_error_halt,cycles_per_pixel_at_8_lanes,201.9
swe_mapper_error_halt,die_area_um2,6.72069e+06
swe_mapper_error_halt,excepted_endpoints,2428
swe_mapper_error_halt,exceptions,16
swe_mapper_error_halt,hold_slack_ns,0.094497
swe_mapper_error_halt,max_delays_ns,7.5
swe_mapper_error_halt,period_ns,7.5
swe_mapper_error_halt,power_mw,122.437
swe_mapper_error_halt,setup_slack_ns,0.07001
swe_mapper_error_halt,synth_cells,21242
swe_mapper_error_halt,timed_endpoints,21076
swe_mapper_error_halt,wire_length_um,5.73575e+06
