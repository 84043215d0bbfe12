name,figure,value
swe_correlator,bench_cycles,291131
swe_correlator,bench_cycles_per_pixel,403.8
swe_correlator,bench_lag_lanes,4
swe_correlator,cell_area_um2,447547
swe_correlator,core_area_um2,729367
swe_correlator,die_area_um2,744775
swe_correlator,excepted_endpoints,294
swe_correlator,exceptions,8
swe_correlator,hold_slack_ns,0.081759
swe_correlator,max_delays_ns,7.5
swe_correlator,period_ns,7.5
swe_correlator,power_mw,23.0751
swe_correlator,setup_slack_ns,0.6571
swe_correlator,synth_cells,18878
swe_correlator,timed_endpoints,18199
swe_correlator,wire_length_um,918826
