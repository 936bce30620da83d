name,figure,value
ccm,bench_crossing_cycles,2
ccm,bench_latency_cycles,14
ccm,bench_load_from_ns,244406
ccm,bench_load_to_ns,336664
ccm,bench_pixels_per_kcycle,1000
ccm,bench_refit_cycles,15041
ccm,cell_area_um2,1.02118e+06
ccm,core_area_um2,4.47343e+06
ccm,die_area_um2,4.56745e+06
ccm,excepted_endpoints,3430
ccm,exceptions,7
ccm,hold_slack_ns,0.100598
ccm,max_delays_ns,35.5
ccm,period_ns,7.5
ccm,power_mw,65.9767
ccm,setup_slack_ns,0.281174
ccm,synth_cells,48362
ccm,timed_endpoints,39332
ccm,wire_length_um,4.51013e+06
