name,figure,value
stu_slice,bench_copies_per_kcycle,1500
stu_slice,bench_first_copy_latency_slice0,11
stu_slice,bench_first_copy_latency_slice1,11
stu_slice,bench_first_copy_latency_slice2,13
stu_slice,bench_first_copy_latency_slice3,13
stu_slice,bench_headers_per_kcycle,1000
stu_slice,cell_area_um2,2748.04
stu_slice,core_area_um2,7686.5
stu_slice,die_area_um2,10238.9
stu_slice,excepted_endpoints,32
stu_slice,exceptions,6
stu_slice,hold_slack_ns,0.00973
stu_slice,multicycles,21
stu_slice,period_ns,0.8889
stu_slice,power_mw,31.4248
stu_slice,setup_slack_ns,0.026566
stu_slice,synth_cells,10373
stu_slice,timed_endpoints,23032
stu_slice,wire_length_um,206326
