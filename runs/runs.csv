run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
slice_place_1,stu_slice,global placement,-7.2,-7.2,not run,0,not routed,2512.5,48.6,slice_place_1.rst
top_grid_1,fagaras_stu,power grid (cut off),not run,not run,not run,not run,not routed,not run,not run,top_grid_1.rst
top_place_1,fagaras_stu,global placement,-311.2,not split,not run,3874,not routed,4426.7,not run,top_place_1.rst
top_place_2,fagaras_stu,global placement,82.9,0.0,not run,308,not routed,4158.0,not run,top_place_1.rst
top_place_3,fagaras_stu,global placement,not read,not read,not run,127,not routed,not read,not run,top_place_1.rst
top_place_4,fagaras_stu,global placement,110.5,0.0,not run,55,not routed,4124.3,47.8,top_place_1.rst
slice_place_2,stu_slice,global placement,42.5,0.0,not run,2,not routed,2493.4,53.0,slice_place_2.rst
top_place_5,fagaras_stu,global placement,109.8,0.0,not run,104,not routed,4155.2,48.0,slice_place_2.rst
top_place_6,fagaras_stu,global placement,104.4,0.0,not run,0,not routed,4209.3,48.0,top_place_6.rst
slice_cts_1,stu_slice,clock tree,9.3,0.0,7.1,not run,not routed,2660,not run,slice_cts_1.rst
slice_place_3,stu_slice,global placement,29.7,0.0,not run,3,not routed,2496.4,53.0,slice_route_1.rst
slice_cts_2,stu_slice,clock tree,4.8,0.0,7.1,not run,not routed,2724,not run,slice_route_1.rst
slice_route_1,stu_slice,detailed route,25.7,0.0,8.4,4,0,2800,not run,slice_route_1.rst
top_place_7,fagaras_stu,global placement,98.1,0.0,not run,0,not routed,4224.5,48.1,slice_route_1.rst
slice_signoff_1,stu_slice,sign-off,-4350.0,-34480.0,8.1,not run,0,2754.7,not run,slice_signoff_1.rst
slice_route_2,stu_slice,detailed route,27.4,0.0,6.5,8,0,2785,not run,slice_signoff_1.rst
slice_signoff_2,stu_slice,sign-off,-4342.7,-34390.0,4.6,not run,0,2739.4,not run,slice_signoff_1.rst
slice_signoff_3,stu_slice,sign-off (timing),28.5,0.0,4.6,not run,not run,not run,not run,slice_signoff_1.rst
top_place_8,fagaras_stu,global placement,25.8,0.0,not run,4,not routed,3860.1,50.8,top_route_1.rst
top_cts_1,fagaras_stu,clock tree,94.8,0.0,7.6,not run,not routed,not read,not run,top_cts_1.rst
top_cts_2,fagaras_stu,clock tree,43.8,0.0,6.6,not run,not routed,not read,not run,top_cts_1.rst
top_cts_3,fagaras_stu,clock tree,74.8,0.0,7.1,not run,not routed,4094.9,not run,top_cts_1.rst
top_route_1,fagaras_stu,detailed route,49.5,0.0,8.6,not read,0,not read,not run,top_route_1.rst
top_route_2,fagaras_stu,detailed route,139.7,0.0,8.9,not read,0,4402.0,not run,top_route_1.rst
top_route_3,fagaras_stu,detailed route,102.7,0.0,6.8,not read,0,4201.9,54.2,top_route_1.rst
flat_1,fagaras_stu,flat timing,-2196.4,-2196.4,-245.2,not run,not run,not read,not run,flat_1.rst
flat_2,fagaras_stu,flat timing,-2165.1,-2165.1,-211.0,not run,not run,not read,not run,flat_1.rst
flat_3,fagaras_stu,flat timing,-2257.7,-2257.7,-219.2,not run,not run,not read,not run,flat_1.rst
flat_4,fagaras_stu,flat timing,29.6,0.0,6.5,not run,not run,not read,not run,flat_1.rst
top_signoff_1,fagaras_stu,sign-off (timing and layout checks),106.1,0.0,5.9,not run,0,4201.9,not run,top_route_1.rst
slice_signoff_4,stu_slice,sign-off (PASS),26.6,0.0,9.7,not run,0,2748,not run,signoff_pass_1.rst
top_signoff_2,fagaras_stu,sign-off,124.7,0.0,9.8,not run,0,4585.2,not run,signoff_pass_1.rst
top_signoff_3,fagaras_stu,sign-off (PASS),124.7,0.0,9.8,not run,0,4585.2,not run,signoff_pass_1.rst
clean_slice_1,stu_slice,final,26.7,0.0,10.3,7,0,2703.3,57.1,clean_signoff_1.rst
clean_slice_signoff_1,stu_slice,sign-off (FAIL),27.1,0.0,9.9,not run,0,2657.8,75.4,clean_signoff_1.rst
clean_top_1,fagaras_stu,final,115.9,0.0,10.1,13,0,4515.0,57.2,clean_signoff_1.rst
clean_top_signoff_1,fagaras_stu,sign-off (FAIL),119.9,0.0,8.9,not run,0,4423.9,83.5,clean_signoff_1.rst
clean_slice_2,stu_slice,final,32.5,0.0,9.4,5,0,2692.5,57.0,clean_signoff_2.rst
clean_slice_signoff_2,stu_slice,sign-off (PASS),34.6,0.0,9.7,not run,0,2646.9,75.2,clean_signoff_2.rst
clean_top_2,fagaras_stu,final,120.0,0.0,14.5,10,0,4768.6,59.6,clean_signoff_2.rst
clean_top_signoff_2,fagaras_stu,sign-off (PASS),130.6,0.0,13.6,not run,0,4677.5,84.0,clean_signoff_2.rst
clean_slice_3,stu_slice,final,32.5,0.0,9.4,5,0,2692.5,57.0,clean_signoff_3.rst
clean_slice_signoff_3,stu_slice,sign-off (PASS),34.6,0.0,9.7,not run,0,2646.9,75.2,clean_signoff_3.rst
clean_top_3,fagaras_stu,final,120.0,0.0,14.5,10,0,4768.6,59.6,clean_signoff_3.rst
clean_top_signoff_3,fagaras_stu,sign-off (PASS),130.6,0.0,13.6,not run,0,4677.5,84.0,clean_signoff_3.rst
release_slice_1,stu_slice,sign-off (PASS),34.6,0.0,9.7,not run,0,2646.9,75.2,release_1.rst
release_top_1,fagaras_stu,sign-off (PASS),130.6,0.0,13.6,not run,0,4677.5,84.0,release_1.rst
eco1_slice_1,stu_slice,detailed route,32.5,0.0,9.4,0,0,2693.2,57.0,eco1_1.rst
eco1_slice_signoff_1,stu_slice,sign-off (PASS),34.8,0.0,9.8,not run,0,2647.7,75.2,eco1_1.rst
eco1_top_signoff_1,fagaras_stu,sign-off (OPEN),130.6,0.0,13.6,not run,0,4677.5,84.0,eco1_1.rst
clean_slice_4,stu_slice,final,32.5,0.0,9.4,5,0,2692.5,57.0,eco1_2.rst
clean_top_4,fagaras_stu,final,120.0,0.0,14.5,10,0,4768.6,59.6,eco1_2.rst
clean_slice_signoff_4,stu_slice,sign-off (PASS),34.6,0.0,9.7,not run,0,2646.9,75.2,eco1_2.rst
clean_top_signoff_4,fagaras_stu,sign-off (PASS),130.6,0.0,13.6,not run,0,4677.5,84.0,eco1_2.rst
eco1_slice_2,stu_slice,final,32.5,0.0,9.4,0,0,2693.2,57.0,eco1_2.rst
eco1_top_signoff_2,fagaras_stu,sign-off (OPEN),130.6,0.0,13.6,not run,0,4677.5,84.0,eco1_2.rst
eco1_slice_release_1,stu_slice,sign-off (PASS),34.8,0.0,9.8,not run,0,2647.7,75.2,eco1_2.rst
eco1_top_release_1,fagaras_stu,sign-off (FAIL),130.6,0.0,13.6,not run,0,4677.5,84.0,eco1_2.rst
eco1_slice_signoff_3,stu_slice,sign-off (PASS),34.8,0.0,9.8,not run,0,2647.7,75.2,eco1_3.rst
eco1_top_signoff_3,fagaras_stu,sign-off (PASS),130.6,0.0,13.6,not run,0,4677.5,84.0,eco1_3.rst
eco1_slice_release_2,stu_slice,sign-off (PASS),34.8,0.0,9.8,not run,0,2647.7,75.2,eco1_3.rst
eco2_top_signoff_1,fagaras_stu,sign-off (PASS),130.0,0.0,13.6,not run,0,4677.5,84.0,eco2_1.rst
eco2_top_release_1,fagaras_stu,sign-off (PASS),130.0,0.0,13.6,not run,0,4677.5,84.0,eco2_2.rst
eco1_top_release_2,fagaras_stu,sign-off (PASS),130.6,0.0,13.6,not run,0,4677.5,84.0,eco1_3.rst
g1250_slice_place_1,stu_slice,global placement,-44.1,-131.6,not run,1,not routed,2498.4,55.1,g1250_1.rst
g1250_slice_route_1,stu_slice,detailed route,26.1,0.0,6.5,6,0,2641.5,56.5,g1250_1.rst
g1250_top_final_1,fagaras_stu,final,53.9,0.0,10.1,3,0,4714.2,59.1,g1250_1.rst
g1250_slice_signoff_1,stu_slice,sign-off (PASS),30.1,0.0,6.4,not run,0,2596.0,74.6,g1250_1.rst
g1250_top_signoff_1,fagaras_stu,sign-off (FAIL),55.5,0.0,10.0,not run,0,4623.1,83.9,g1250_1.rst
g1250_slice_release_1,stu_slice,sign-off (PASS),30.1,0.0,6.4,not run,0,2596.0,74.6,g1250_2.rst
g1250_top_release_1,fagaras_stu,sign-off (PASS),55.5,0.0,10.0,not run,0,4623.1,83.9,g1250_2.rst
spares_slice_place_1,stu_slice,global placement,4.6,0.0,not run,not read,not routed,2545.7,55.6,spares_1.rst
spares_top_place_1,fagaras_stu,global placement,1.5,0.0,not run,not read,not routed,4040.8,52.6,spares_1.rst
spares_top_final_1,fagaras_stu,final,35.5,0.0,11.5,not read,0,4778.1,59.7,spares_1.rst
spares_slice_place_2,stu_slice,global placement,-2.6,-2.6,not run,6,not routed,2543.3,55.6,spares_1.rst
spares_top_place_2,fagaras_stu,global placement,-7.4,-7.4,not run,4,not routed,3987.5,52.1,spares_1.rst
spares_slice_final_1,stu_slice,final,43.6,0.0,9.9,2,0,2745.2,57.5,spares_1.rst
spares_top_final_2,fagaras_stu,final,29.1,0.0,11.7,3,0,4727.4,59.2,spares_1.rst
spares_slice_release_1,stu_slice,sign-off (PASS),43.2,0.0,8.8,not run,0,2699.7,75.9,spares_2.rst
spares_top_release_1,fagaras_stu,sign-off (PASS),29.4,0.0,10.8,not run,0,4636.4,83.9,spares_2.rst
eco3_slice_1,stu_slice,ECO stage (5_route),-12.8,-27.4,9.9,0,0,2745.2,75.9,eco3_1.rst
eco3_slice_2,stu_slice,ECO stage (5_route),-32.3,-32.3,9.9,0,0,2745.2,75.9,eco3_1.rst
eco3_slice_3,stu_slice,ECO stage (5_route),17.0,0.0,9.9,0,0,2745.2,75.9,eco3_1.rst
eco3_slice_4,stu_slice,ECO stage (5_route),42.5,0.0,9.9,0,0,2745.2,75.9,eco3_1.rst
mend_slice_1125_final_1,stu_slice,final,10.6,0.0,8.8,1,0,2779.8,57.9,mend_1.rst
mend_slice_1250_final_1,stu_slice,final,23.2,0.0,7.5,2,0,2754.4,57.6,mend_1.rst
mend_top_1125_final_1,fagaras_stu,final,131.4,0.0,16.2,not read,0,4706.8,59.0,mend_1.rst
mend_top_1250_final_1,fagaras_stu,final,34.5,0.0,10.5,not read,0,4861.5,60.5,mend_1.rst
mend_top_1125_final_2,fagaras_stu,final,126.0,0.0,11.5,3,0,4778.3,59.7,mend_1.rst
mend_top_1250_final_2,fagaras_stu,final,31.2,0.0,13.1,12,0,4804.8,60.0,mend_1.rst
mend_slice_1125_release_1,stu_slice,sign-off (PASS),12.9,0.0,8.5,not run,0,2734.3,76.4,mend_2.rst
mend_top_1125_release_1,fagaras_stu,sign-off (PASS),128.8,0.0,10.7,not run,0,4687.2,84.0,mend_2.rst
mend_slice_1250_release_1,stu_slice,sign-off (PASS),28.3,0.0,7.2,not run,0,2708.9,76.0,mend_2.rst
mend_top_1250_release_1,fagaras_stu,sign-off (PASS),34.3,0.0,13.1,not run,0,4713.7,84.0,mend_2.rst
