name,figure,value
ccm,bench_crossing_cycles,2
ccm,bench_latency_cycles,14
ccm,bench_pixels_per_kcycle,1000
ccm,bench_refit_cycles,15041
ccm,cell_area_um2,1.06089e+06
ccm,core_area_um2,4.00988e+06
ccm,die_area_um2,4.0989e+06
ccm,excepted_endpoints,3430
ccm,exceptions,7
ccm,hold_slack_ns,0.142108
ccm,max_delays_ns,35.5
ccm,period_ns,7.5
ccm,power_mw,56.9374
ccm,setup_slack_ns,0.088275
ccm,synth_cells,50472
ccm,timed_endpoints,39302
ccm,wire_length_um,4.7656e+06
