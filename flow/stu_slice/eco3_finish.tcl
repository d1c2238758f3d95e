source $::env(FLOW_DIR)/stu_slice/setup.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(ECO_HOOKS)

# the connected slice with the changed nets' new wiring spliced in
read_lefs
read_def $build_dir/5_eco_route/$design.def
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# the DEF does not carry dont_touch, so the spares that the ECO left free get it back
set taken {}
set record [open $build_dir/5_eco/eco_spares.tsv]
gets $record
while {[gets $record line] >= 0} {
  lappend taken [lindex [split $line \t] 0]
}
close $record
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_c\d+_} $name] && ![string match *_dff_* $name] && [lsearch -exact $taken $name] < 0} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^spare_c\d+_low$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: dont_touch on $kept free spare cells"

set faults [wiring_faults]
save_stage 5_route

# timing on extracted wires, and the paths through every spare that the ECO took
extract_routed $platform_dir/rcx_patterns.rules
set out [open $build_dir/5_route/report.txt w]
puts $out "design $design"
report_corner_slack $out {slow fast}
puts $out "eco_spares_taken [llength $taken]"
puts $out "wiring_faults $faults"
set violations 0
if {[file exists $build_dir/5_eco_route/drc.rpt]} {
  set report [open $build_dir/5_eco_route/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts $out "router_violations $violations"
dict for {name value} [area_figures] {
  puts $out "$name $value"
}
close $out
foreach name $taken {
  set output [expr {[string match *_dff_* $name] ? "QN" : "Y"}]
  report_checks -path_delay max -scenes slow -through [get_pins $name/$output] -format full_clock
  report_checks -path_delay min -scenes fast -through [get_pins $name/$output] -format full_clock
}
