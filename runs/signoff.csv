name,figure,value
alkes_mms,bench_bytes_per_cycle,32
alkes_mms,bench_cycles,13576
alkes_mms,cell_area_um2,6200.82
alkes_mms,core_area_um2,245953
alkes_mms,die_area_um2,250876
alkes_mms,excepted_endpoints,598
alkes_mms,exceptions,14
alkes_mms,hold_slack_ns,0.008745
alkes_mms,max_delays_ns,13
alkes_mms,multicycles,2
alkes_mms,period_ns,1
alkes_mms,power_mw,576.512
alkes_mms,setup_slack_ns,0.011567
alkes_mms,synth_cells,25250
alkes_mms,timed_endpoints,76829
alkes_mms,wire_length_um,919467
alkes_slice,bench_bytes_per_cycle,32
alkes_slice,bench_cycles,13506
alkes_slice,cell_area_um2,3673.15
alkes_slice,core_area_um2,22274.6
alkes_slice,die_area_um2,22937.7
alkes_slice,excepted_endpoints,0
alkes_slice,exceptions,1
alkes_slice,hold_slack_ns,0.000972
alkes_slice,period_ns,1
alkes_slice,power_mw,69.7277
alkes_slice,setup_slack_ns,0.010427
alkes_slice,synth_cells,22767
alkes_slice,timed_endpoints,41556
alkes_slice,wire_length_um,283832
