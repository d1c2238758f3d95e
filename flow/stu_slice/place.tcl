source $::env(FLOW_DIR)/stu_slice/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

open_stage 2_grid {slow}
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# spare clusters of the metal-only ECO base, fixed before the cells are placed; SLVT gates
# beside the port registers, the feedthrough stations and the counter stage, and none in
# front of the macro pins
if {[info exists ::env(SPARES)]} {
  source $::env(FLOW_DIR)/spares.tcl
  file mkdir $build_dir/3_place
  insert_spares {south north} [instances_of fakeregfile_128x64] 12.0 1 {} $build_dir/3_place/spares.tsv
}

# a buffer at every port, so that the top sees one small load or one strong driver at
# each pin whatever the wire behind it
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location
file mkdir $build_dir/3_place
scan_stitch $scan_chains clk $scan_band $synchronizer_pattern {} $build_dir/3_place/scan_chains.txt

# the chains end on flops that also feed logic, and were stitched after the ports were
# buffered, so each scan output gets a buffer of its own beside its pin
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set chain_end [$port getNet]
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $port disconnect
  $port connect $port_net
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm Y] connect $port_net
  set pin [$port getBBox]
  $buffer setLocation [expr {[[$block getCoreArea] xMax] - [$port_buffer getWidth]}] [$pin yMin]
  $buffer setPlacementStatus PLACED
}
set_dont_touch [get_cells scan_out_buffer_*]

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
