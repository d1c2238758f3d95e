source $::env(FLOW_DIR)/stu_slice/setup.tcl
source $::env(FLOW_DIR)/clock.tcl

# the slow corner comes first, so the tree is built to it
open_stage 3_place {slow fast}
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_tree_layer
estimate_parasitics -placement

# clock tree of the registers alone
set detached [detach_macro_clocks]
build_clock_tree $detached

file mkdir $build_dir/4_cts
set out [open $build_dir/4_cts/report.txt w]
puts $out "design $design"
report_corner_slack $out {slow fast}
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"]
set worst [get_property [find_timing_paths -path_delay min -scenes fast -to $macro_inputs] slack]
puts $out [format "hold_wns_macro_fast_ps %.1f" $worst]
report_clock_spread $out
close $out

foreach corner {slow fast} {
  report_clock_skew -scenes $corner
  report_clock_skew -hold -scenes $corner
  report_clock_latency -scenes $corner
}
report_checks -path_delay max -scenes slow -format full_clock
report_checks -path_delay min -scenes fast -format full_clock
report_design_area

save_stage 4_cts
