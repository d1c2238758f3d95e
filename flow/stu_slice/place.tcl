source $::env(FLOW_DIR)/stu_slice/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

open_stage 2_grid {slow}
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# a buffer at every port, so that the top sees one small load or one strong driver at
# each pin whatever the wire behind it
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location
file mkdir $build_dir/3_place
scan_stitch $scan_chains clk $scan_band $synchronizer_pattern {} $build_dir/3_place/scan_chains.txt

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# congestion
global_route -verbose -allow_congestion -congestion_report_file $build_dir/3_place/congestion.rpt
estimate_parasitics -global_routing

report_stage $build_dir/3_place/report.txt
save_stage 3_place
