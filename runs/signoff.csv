name,figure,value
fagaras_stu,bench_copies_per_kcycle,1500
fagaras_stu,bench_first_copy_latency_slice0,11
fagaras_stu,bench_first_copy_latency_slice1,11
fagaras_stu,bench_first_copy_latency_slice2,13
fagaras_stu,bench_first_copy_latency_slice3,13
fagaras_stu,bench_headers_per_kcycle,1000
fagaras_stu,cell_area_um2,4687.24
fagaras_stu,core_area_um2,56135.9
fagaras_stu,die_area_um2,56250.6
fagaras_stu,excepted_endpoints,255
fagaras_stu,exceptions,14
fagaras_stu,hold_slack_ns,0.010667
fagaras_stu,max_delays_ns,10.8889
fagaras_stu,multicycles,21
fagaras_stu,period_ns,0.8889
fagaras_stu,power_mw,142.541
fagaras_stu,setup_slack_ns,0.128786
fagaras_stu,synth_cells,15982
fagaras_stu,timed_endpoints,36370
fagaras_stu,wire_length_um,321790
fagaras_stu_1250,bench_copies_per_kcycle,1500
fagaras_stu_1250,bench_first_copy_latency_slice0,11
fagaras_stu_1250,bench_first_copy_latency_slice1,11
fagaras_stu_1250,bench_first_copy_latency_slice2,13
fagaras_stu_1250,bench_first_copy_latency_slice3,13
fagaras_stu_1250,bench_headers_per_kcycle,1000
fagaras_stu_1250,cell_area_um2,4713.73
fagaras_stu_1250,core_area_um2,56135.9
fagaras_stu_1250,die_area_um2,56250.6
fagaras_stu_1250,excepted_endpoints,255
fagaras_stu_1250,exceptions,14
fagaras_stu_1250,hold_slack_ns,0.013083
fagaras_stu_1250,max_delays_ns,10.8
fagaras_stu_1250,multicycles,21
fagaras_stu_1250,period_ns,0.8
fagaras_stu_1250,power_mw,159.163
fagaras_stu_1250,setup_slack_ns,0.034349
fagaras_stu_1250,synth_cells,16263
fagaras_stu_1250,timed_endpoints,36538
fagaras_stu_1250,wire_length_um,324391
fagaras_stu_1250_spares,bench_copies_per_kcycle,1500
fagaras_stu_1250_spares,bench_first_copy_latency_slice0,11
fagaras_stu_1250_spares,bench_first_copy_latency_slice1,11
fagaras_stu_1250_spares,bench_first_copy_latency_slice2,13
fagaras_stu_1250_spares,bench_first_copy_latency_slice3,13
fagaras_stu_1250_spares,bench_headers_per_kcycle,1000
fagaras_stu_1250_spares,cell_area_um2,4636.38
fagaras_stu_1250_spares,core_area_um2,56135.9
fagaras_stu_1250_spares,die_area_um2,56250.6
fagaras_stu_1250_spares,excepted_endpoints,255
fagaras_stu_1250_spares,exceptions,14
fagaras_stu_1250_spares,hold_slack_ns,0.010803
fagaras_stu_1250_spares,max_delays_ns,10.8
fagaras_stu_1250_spares,multicycles,21
fagaras_stu_1250_spares,period_ns,0.8
fagaras_stu_1250_spares,power_mw,158.344
fagaras_stu_1250_spares,setup_slack_ns,0.02939
fagaras_stu_1250_spares,synth_cells,16197
fagaras_stu_1250_spares,timed_endpoints,36538
fagaras_stu_1250_spares,wire_length_um,319849
fagaras_stu_eco1,bench_copies_per_kcycle,1500
fagaras_stu_eco1,bench_first_copy_latency_slice0,11
fagaras_stu_eco1,bench_first_copy_latency_slice1,11
fagaras_stu_eco1,bench_first_copy_latency_slice2,13
fagaras_stu_eco1,bench_first_copy_latency_slice3,13
fagaras_stu_eco1,bench_headers_per_kcycle,1000
fagaras_stu_eco1,cell_area_um2,4677.53
fagaras_stu_eco1,core_area_um2,56135.9
fagaras_stu_eco1,die_area_um2,56250.6
fagaras_stu_eco1,excepted_endpoints,255
fagaras_stu_eco1,exceptions,14
fagaras_stu_eco1,hold_slack_ns,0.013617
fagaras_stu_eco1,max_delays_ns,10.8889
fagaras_stu_eco1,multicycles,21
fagaras_stu_eco1,period_ns,0.8889
fagaras_stu_eco1,power_mw,142.421
fagaras_stu_eco1,setup_slack_ns,0.130557
fagaras_stu_eco1,synth_cells,15934
fagaras_stu_eco1,timed_endpoints,36370
fagaras_stu_eco1,wire_length_um,313399
fagaras_stu_eco2,bench_copies_per_kcycle,1500
fagaras_stu_eco2,bench_first_copy_latency_slice0,11
fagaras_stu_eco2,bench_first_copy_latency_slice1,11
fagaras_stu_eco2,bench_first_copy_latency_slice2,13
fagaras_stu_eco2,bench_first_copy_latency_slice3,13
fagaras_stu_eco2,bench_headers_per_kcycle,1000
fagaras_stu_eco2,cell_area_um2,4677.53
fagaras_stu_eco2,core_area_um2,56135.9
fagaras_stu_eco2,die_area_um2,56250.6
fagaras_stu_eco2,excepted_endpoints,255
fagaras_stu_eco2,exceptions,14
fagaras_stu_eco2,hold_slack_ns,0.013571
fagaras_stu_eco2,max_delays_ns,10.8889
fagaras_stu_eco2,multicycles,21
fagaras_stu_eco2,period_ns,0.8889
fagaras_stu_eco2,power_mw,142.427
fagaras_stu_eco2,setup_slack_ns,0.129966
fagaras_stu_eco2,synth_cells,15934
fagaras_stu_eco2,timed_endpoints,36370
fagaras_stu_eco2,wire_length_um,313399
stu_slice,bench_copies_per_kcycle,1500
stu_slice,bench_first_copy_latency_slice0,11
stu_slice,bench_first_copy_latency_slice1,11
stu_slice,bench_first_copy_latency_slice2,13
stu_slice,bench_first_copy_latency_slice3,13
stu_slice,bench_headers_per_kcycle,1000
stu_slice,cell_area_um2,2734.26
stu_slice,core_area_um2,7686.5
stu_slice,die_area_um2,10238.9
stu_slice,excepted_endpoints,32
stu_slice,exceptions,6
stu_slice,hold_slack_ns,0.008517
stu_slice,multicycles,21
stu_slice,period_ns,0.8889
stu_slice,power_mw,31.3906
stu_slice,setup_slack_ns,0.012926
stu_slice,synth_cells,10314
stu_slice,timed_endpoints,23032
stu_slice,wire_length_um,204880
stu_slice_1250,bench_copies_per_kcycle,1500
stu_slice_1250,bench_first_copy_latency_slice0,11
stu_slice_1250,bench_first_copy_latency_slice1,11
stu_slice_1250,bench_first_copy_latency_slice2,13
stu_slice_1250,bench_first_copy_latency_slice3,13
stu_slice_1250,bench_headers_per_kcycle,1000
stu_slice_1250,cell_area_um2,2708.88
stu_slice_1250,core_area_um2,7686.5
stu_slice_1250,die_area_um2,10238.9
stu_slice_1250,excepted_endpoints,32
stu_slice_1250,exceptions,6
stu_slice_1250,hold_slack_ns,0.007185
stu_slice_1250,multicycles,21
stu_slice_1250,period_ns,0.8
stu_slice_1250,power_mw,35.0234
stu_slice_1250,setup_slack_ns,0.02831
stu_slice_1250,synth_cells,10361
stu_slice_1250,timed_endpoints,23108
stu_slice_1250,wire_length_um,205782
stu_slice_1250_spares,bench_copies_per_kcycle,1500
stu_slice_1250_spares,bench_first_copy_latency_slice0,11
stu_slice_1250_spares,bench_first_copy_latency_slice1,11
stu_slice_1250_spares,bench_first_copy_latency_slice2,13
stu_slice_1250_spares,bench_first_copy_latency_slice3,13
stu_slice_1250_spares,bench_headers_per_kcycle,1000
stu_slice_1250_spares,cell_area_um2,2699.69
stu_slice_1250_spares,core_area_um2,7686.5
stu_slice_1250_spares,die_area_um2,10238.9
stu_slice_1250_spares,excepted_endpoints,32
stu_slice_1250_spares,exceptions,6
stu_slice_1250_spares,hold_slack_ns,0.008821
stu_slice_1250_spares,multicycles,21
stu_slice_1250_spares,period_ns,0.8
stu_slice_1250_spares,power_mw,34.8388
stu_slice_1250_spares,setup_slack_ns,0.043222
stu_slice_1250_spares,synth_cells,10497
stu_slice_1250_spares,timed_endpoints,23104
stu_slice_1250_spares,wire_length_um,205953
stu_slice_eco1,bench_copies_per_kcycle,1500
stu_slice_eco1,bench_first_copy_latency_slice0,11
stu_slice_eco1,bench_first_copy_latency_slice1,11
stu_slice_eco1,bench_first_copy_latency_slice2,13
stu_slice_eco1,bench_first_copy_latency_slice3,13
stu_slice_eco1,bench_headers_per_kcycle,1000
stu_slice_eco1,cell_area_um2,2647.67
stu_slice_eco1,core_area_um2,7686.5
stu_slice_eco1,die_area_um2,10238.9
stu_slice_eco1,excepted_endpoints,32
stu_slice_eco1,exceptions,6
stu_slice_eco1,hold_slack_ns,0.009795
stu_slice_eco1,multicycles,21
stu_slice_eco1,period_ns,0.8889
stu_slice_eco1,power_mw,31.3388
stu_slice_eco1,setup_slack_ns,0.034838
stu_slice_eco1,synth_cells,10383
stu_slice_eco1,timed_endpoints,23032
stu_slice_eco1,wire_length_um,204511
