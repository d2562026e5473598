name,figure,value
rdc_slice,bench_cycles,89462
rdc_slice,bench_hit_latency_cycles,11
rdc_slice,bench_out_beats_per_kcycle,1000
rdc_slice,bench_slice_beats_per_kcycle,1000
rdc_slice,cell_area_um2,7006.61
rdc_slice,core_area_um2,34155.7
rdc_slice,die_area_um2,34556.1
rdc_slice,excepted_endpoints,0
rdc_slice,exceptions,1
rdc_slice,hold_slack_ns,0.003895
rdc_slice,period_ns,1.136
rdc_slice,power_mw,56.6819
rdc_slice,setup_slack_ns,0.013382
rdc_slice,synth_cells,39693
rdc_slice,timed_endpoints,33722
rdc_slice,wire_length_um,586352
rdc_slice_eco,bench_cycles,89462
rdc_slice_eco,bench_hit_latency_cycles,11
rdc_slice_eco,bench_out_beats_per_kcycle,1000
rdc_slice_eco,bench_slice_beats_per_kcycle,1000
rdc_slice_eco,cell_area_um2,7012.43
rdc_slice_eco,core_area_um2,34155.7
rdc_slice_eco,die_area_um2,34556.1
rdc_slice_eco,excepted_endpoints,0
rdc_slice_eco,exceptions,1
rdc_slice_eco,hold_slack_ns,0.002938
rdc_slice_eco,period_ns,1.086
rdc_slice_eco,power_mw,58.5848
rdc_slice_eco,setup_slack_ns,0.004505
rdc_slice_eco,synth_cells,39693
rdc_slice_eco,timed_endpoints,33722
rdc_slice_eco,wire_length_um,586162
rdc_top,bench_cycles,89462
rdc_top,bench_hit_latency_cycles,11
rdc_top,bench_out_beats_per_kcycle,1000
rdc_top,bench_slice_beats_per_kcycle,1000
rdc_top,cell_area_um2,10288.1
rdc_top,core_area_um2,343911
rdc_top,die_area_um2,354513
rdc_top,excepted_endpoints,244
rdc_top,exceptions,7
rdc_top,hold_slack_ns,-0.144866
rdc_top,max_delays_ns,1.136
rdc_top,out_gbps_at_0p92,29.44
rdc_top,period_ns,1.136
rdc_top,power_mw,460.865
rdc_top,setup_slack_ns,-0.893407
rdc_top,synth_cells,30583
rdc_top,timed_endpoints,48228
rdc_top,wire_length_um,3.4351e+06
