name,figure,value
rdc_slice,bench_cycles,11090
rdc_slice,bench_hit_latency_cycles,11
rdc_slice,bench_out_beats_per_kcycle,1000
rdc_slice,bench_slice_beats_per_kcycle,1000
rdc_slice,cell_area_um2,6186.78
rdc_slice,core_area_um2,34055.4
rdc_slice,die_area_um2,34455.2
rdc_slice,excepted_endpoints,0
rdc_slice,exceptions,1
rdc_slice,hold_slack_ns,-0.021478
rdc_slice,period_ns,1.136
rdc_slice,power_mw,56.2636
rdc_slice,setup_slack_ns,-0.15728
rdc_slice,synth_cells,37153
rdc_slice,timed_endpoints,29374
rdc_slice,wire_length_um,548103
