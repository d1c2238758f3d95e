source $::env(FLOW_DIR)/stu_slice/setup.tcl

set corner $::env(CORNER)
open_stage final [list $corner]

# a driving cell on the clock port would be counted into every arc of the view
set model_dir $build_dir/abstract
file mkdir $model_dir
set copy [open $model_dir/model_$corner.sdc w]
foreach sdc $::env(SDC_FILES) {
  set in [open $sdc]
  foreach line [split [read $in] \n] {
    if {![string match *set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $in
}
close $copy
set ::clock_tree_built 1
read_sdc $model_dir/model_$corner.sdc
source $platform_dir/setRC.tcl

# parasitics, extracted and handed off with the views
set handoff_dir $build_dir/handoff
set_propagated_clock [all_clocks]
file mkdir $handoff_dir
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $model_dir/${design}_$corner.lib

# the abstract, and the hand-off netlist and constraints, which carry the port drivers again
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $model_dir/$design.lef
  write_verilog $handoff_dir/$design.v
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc $handoff_dir/$design.sdc
}
