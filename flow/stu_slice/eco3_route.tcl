source $::env(FLOW_DIR)/stu_slice/setup.tcl
source $::env(FLOW_DIR)/eco.tcl

# A scratch design from the DEF of the connected slice, in which every net but the changed ones
# is special, so that the router takes its wires as fixed shapes and moves none of them. Only
# the changed nets' wiring leaves this session.
read_lefs
read_def $build_dir/5_eco/$design.def
set names [split [string trim [read [open $build_dir/5_eco/eco_nets.txt]]] \n]
set routed [lmap name $names {[ord::get_db_block] findNet $name}]
if {"NULL" in $routed} {
  error "eco: a changed net is not in the design"
}
set held [hold_other_nets $routed]
puts "eco: $held nets held, [llength $routed] to route"

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $build_dir/5_eco_route
global_route -verbose -congestion_report_file $build_dir/5_eco_route/congestion.rpt
detailed_route -output_drc $build_dir/5_eco_route/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
write_def $build_dir/5_eco_route/scratch.def
