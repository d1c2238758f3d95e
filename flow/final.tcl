open_stage 5_route {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# antennas, by the technology's rules
file mkdir $build_dir/final
set antennas [check_antennas -report_file $build_dir/final/antenna.rpt]

save_stage final

# parasitics for the flat timing of both levels; extraction follows the saved database,
# since it drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
read_spef $build_dir/final/$design.spef

set out [open $build_dir/final/report.txt w]
puts $out "design $design"
report_corner_slack $out {slow fast}
puts $out "antenna_violations $antennas"
dict for {name value} [area_figures] {
  puts $out "$name $value"
}
if {$final_clock_reports} {
  report_clock_spread $out
  report_slice_clocks $out
}
close $out
report_checks -path_delay max -scenes slow -format full_clock
report_checks -path_delay min -scenes fast -format full_clock
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$final_clock_reports} {
  report_clock_skew
}
report_design_area
