name,figure,value
ccm,bench_crossing_cycles,2
ccm,bench_latency_cycles,14
ccm,bench_load_from_ns,244406
ccm,bench_load_to_ns,336664
ccm,bench_pixels_per_kcycle,1000
ccm,bench_refit_cycles,15041
ccm,cell_area_um2,1.04996e+06
ccm,core_area_um2,4.47343e+06
ccm,die_area_um2,4.56745e+06
ccm,excepted_endpoints,3434
ccm,exceptions,7
ccm,hold_slack_ns,0.053853
ccm,max_delays_ns,35.5
ccm,period_ns,7.5
ccm,power_mw,67.2895
ccm,setup_slack_ns,0.962392
ccm,synth_cells,49060
ccm,timed_endpoints,39334
ccm,wire_length_um,4.57097e+06
ccm_150,bench_crossing_cycles,2
ccm_150,bench_latency_cycles,14
ccm_150,bench_load_from_ns,217228
ccm_150,bench_load_to_ns,299227
ccm_150,bench_pixels_per_kcycle,1000
ccm_150,bench_refit_cycles,15041
ccm_150,cell_area_um2,1.04996e+06
ccm_150,core_area_um2,4.47343e+06
ccm_150,die_area_um2,4.56745e+06
ccm_150,excepted_endpoints,3434
ccm_150,exceptions,7
ccm_150,hold_slack_ns,0.053853
ccm_150,max_delays_ns,34.666
ccm_150,period_ns,6.666
ccm_150,power_mw,74.3886
ccm_150,setup_slack_ns,0.128392
ccm_150,synth_cells,49060
ccm_150,timed_endpoints,39334
ccm_150,wire_length_um,4.57097e+06
