open_stage 4_cts {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
lassign [split $signal_layers -] bottom_layer top_layer

# global route
file mkdir $build_dir/5_route
global_route -verbose -allow_congestion -congestion_report_file $build_dir/5_route/congestion.rpt
estimate_parasitics -global_routing

# timing on the global routes
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -allow_congestion
estimate_parasitics -global_routing

# the kit has no diode cell, so antennas are cured by bridges alone
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# detailed route
detailed_route -output_drc $build_dir/5_route/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# timing on the extracted routes
repair_routed $hold_margin $platform_dir/rcx_patterns.rules
check_antennas -report_file $build_dir/5_route/antenna.rpt

# fill
if {$fill_after_route} {
  filler_placement $fill_cells
  global_connect
  check_placement
}

save_stage 5_route

# timing on extracted wires, after the database is written, since extraction drops the
# router's patches
extract_routed $platform_dir/rcx_patterns.rules
set out [open $build_dir/5_route/report.txt w]
puts $out "design $design"
report_corner_slack $out {slow fast}
puts $out "antenna_violations_after_global_route $antennas"
set violations 0
if {[file exists $build_dir/5_route/drc.rpt]} {
  set report [open $build_dir/5_route/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts $out "router_violations $violations"
dict for {name value} [area_figures] {
  puts $out "$name $value"
}
close $out
report_checks -path_delay max -scenes slow -format full_clock
report_checks -path_delay min -scenes fast -format full_clock
report_clock_skew
report_design_area
