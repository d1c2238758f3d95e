source $::env(FLOW_DIR)/fagaras_stu/setup.tcl

# the 1.0 layout of the top, timed with the views of the ECO slice
open_stage final {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef

set out [open $build_dir/final/report.txt w]
puts $out "design $design"
report_corner_slack $out {slow fast}
close $out
report_checks -path_delay max -scenes slow -format full_clock
report_checks -path_delay min -scenes fast -format full_clock
