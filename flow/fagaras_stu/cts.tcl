source $::env(FLOW_DIR)/fagaras_stu/setup.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/fagaras_stu/reports.tcl

# the tree builder balances the slices by the clock tree delay of their view, which spans
# the slice's memories and so ends 50 ps after its registers; it is given a copy of the
# view whose delay is the registers' mean, as measured on the routed slice
file mkdir $build_dir/4_cts
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(")[^"]+("\);\s*\}\s*cell_fall\(\w+\) \{\s*values\(")[^"]+("\))}
foreach corner {slow fast} {
  set in [open [string map [list %corner% $corner] [lindex $macro_libs end]]]
  set text [read $in]
  close $in
  set mean [slice_register_mean $corner]
  if {![regexp {_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"} $text -> table]} {
    error "the $corner view of the slice gives no clock tree delay"
  }
  set flat [join [lrepeat [llength [split $table ,]] $mean] ,]
  if {[regsub -all $pattern $text "\\1$flat\\2$flat\\3" text] != 2} {
    error "the $corner view of the slice has no early and late clock tree delay"
  }
  set out [open $build_dir/4_cts/stu_slice_$corner.lib w]
  puts -nonewline $out $text
  close $out
}
set macro_libs [lreplace $macro_libs end end $build_dir/4_cts/stu_slice_%corner%.lib]

# the slow corner comes first, so the tree is built to it
open_stage 3_place {slow fast}
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_tree_layer
estimate_parasitics -placement

# the template tables leave the clock net while the tree is built; the slices stay on
# it as sinks
set detached {}
foreach table [instances_of fakeram_256x64] {
  set iterm [$table findITerm clk]
  lappend detached $iterm
  $iterm disconnect
}
build_clock_tree $detached

set out [open $build_dir/4_cts/report.txt w]
puts $out "design $design"
report_corner_slack $out {slow fast}
set slice_inputs [get_pins -of_objects [get_cells -filter "ref_name == stu_slice" *] -filter "direction == input"]
set slacks [lmap path [find_timing_paths -path_delay min -scenes fast -to $slice_inputs] {get_property $path slack}]
set worst [tcl::mathfunc::min {*}$slacks]
puts $out [format "hold_wns_slice_pins_fast_ps %.1f" $worst]
report_clock_spread $out
report_slice_clocks $out
close $out

foreach corner {slow fast} {
  report_clock_skew -scenes $corner
  report_clock_skew -hold -scenes $corner
  report_clock_latency -scenes $corner -include_internal_latency
}
report_checks -path_delay max -scenes slow -format full_clock
report_checks -path_delay min -scenes fast -format full_clock
report_design_area

save_stage 4_cts
