name,figure,value
rrt_nack,bench_cycles,7216
rrt_nack,bench_headers_per_kcycle,2000
rrt_nack,bench_miss_headers_per_kcycle,1333
rrt_nack,bench_verdict_latency_cycles,11
rrt_nack,cell_area_um2,2485.9
rrt_nack,core_area_um2,7314.47
rrt_nack,die_area_um2,7881.69
rrt_nack,excepted_endpoints,0
rrt_nack,exceptions,2
rrt_nack,hold_slack_ns,0.010061
rrt_nack,period_ns,1.1111
rrt_nack,power_mw,25.7801
rrt_nack,setup_slack_ns,0.006751
rrt_nack,synth_cells,13781
rrt_nack,timed_endpoints,12532
rrt_nack,wire_length_um,112955
rrt_nack_b0,bench_cycles,7216
rrt_nack_b0,bench_headers_per_kcycle,2000
rrt_nack_b0,bench_miss_headers_per_kcycle,1333
rrt_nack_b0,bench_verdict_latency_cycles,11
rrt_nack_b0,cell_area_um2,2486.06
rrt_nack_b0,core_area_um2,7314.47
rrt_nack_b0,die_area_um2,7881.69
rrt_nack_b0,eco_changed_pct,0.0224568
rrt_nack_b0,excepted_endpoints,0
rrt_nack_b0,exceptions,2
rrt_nack_b0,hold_slack_ns,0.005061
rrt_nack_b0,period_ns,1.1111
rrt_nack_b0,power_mw,25.7802
rrt_nack_b0,setup_slack_ns,0.001326
rrt_nack_b0,synth_cells,13781
rrt_nack_b0,timed_endpoints,12532
rrt_nack_b0,wire_length_um,112956
rrt_slice,bench_cycles,7216
rrt_slice,bench_headers_per_kcycle,2000
rrt_slice,bench_miss_headers_per_kcycle,1333
rrt_slice,bench_verdict_latency_cycles,11
rrt_slice,cell_area_um2,4308.68
rrt_slice,core_area_um2,14215.8
rrt_slice,die_area_um2,14742.6
rrt_slice,excepted_endpoints,0
rrt_slice,exceptions,2
rrt_slice,hold_slack_ns,0.010318
rrt_slice,period_ns,1.1111
rrt_slice,power_mw,34.0304
rrt_slice,setup_slack_ns,0.011616
rrt_slice,synth_cells,22089
rrt_slice,timed_endpoints,20928
rrt_slice,wire_length_um,183282
rrt_slice_b0,bench_cycles,7216
rrt_slice_b0,bench_headers_per_kcycle,2000
rrt_slice_b0,bench_miss_headers_per_kcycle,1333
rrt_slice_b0,bench_verdict_latency_cycles,11
rrt_slice_b0,cell_area_um2,4308.68
rrt_slice_b0,core_area_um2,14215.8
rrt_slice_b0,die_area_um2,14742.6
rrt_slice_b0,eco_changed_pct,0
rrt_slice_b0,excepted_endpoints,0
rrt_slice_b0,exceptions,2
rrt_slice_b0,hold_slack_ns,0.005318
rrt_slice_b0,period_ns,1.1111
rrt_slice_b0,power_mw,34.0304
rrt_slice_b0,setup_slack_ns,0.011616
rrt_slice_b0,synth_cells,22089
rrt_slice_b0,timed_endpoints,20928
rrt_slice_b0,wire_length_um,183282
rrt_top,bench_cycles,7216
rrt_top,bench_headers_per_kcycle,2000
rrt_top,bench_miss_headers_per_kcycle,1333
rrt_top,bench_verdict_latency_cycles,11
rrt_top,cell_area_um2,3463.76
rrt_top,core_area_um2,110923
rrt_top,die_area_um2,112439
rrt_top,excepted_endpoints,2087
rrt_top,exceptions,15
rrt_top,hold_slack_ns,0.000707
rrt_top,max_delays_ns,13.6111
rrt_top,period_ns,1.1111
rrt_top,power_mw,167.256
rrt_top,setup_slack_ns,0.007739
rrt_top,synth_cells,16363
rrt_top,timed_endpoints,18545
rrt_top,wire_length_um,251709
rrt_top_b0,bench_cycles,7216
rrt_top_b0,bench_headers_per_kcycle,2000
rrt_top_b0,bench_miss_headers_per_kcycle,1333
rrt_top_b0,bench_verdict_latency_cycles,11
rrt_top_b0,cell_area_um2,3465
rrt_top_b0,core_area_um2,110923
rrt_top_b0,die_area_um2,112439
rrt_top_b0,eco_changed_pct,0.0502281
rrt_top_b0,excepted_endpoints,2087
rrt_top_b0,exceptions,15
rrt_top_b0,hold_slack_ns,0.004753
rrt_top_b0,max_delays_ns,13.6111
rrt_top_b0,period_ns,1.1111
rrt_top_b0,power_mw,167.256
rrt_top_b0,setup_slack_ns,0.008687
rrt_top_b0,synth_cells,16363
rrt_top_b0,timed_endpoints,18545
rrt_top_b0,wire_length_um,251757
