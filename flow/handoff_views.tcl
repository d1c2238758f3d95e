source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
open_stage final [list $corner]

# the model would count a driving cell on the clock port into every arc, so those lines are left out
set model_sdc $::env(RUN_DIR)/${design}_model_$corner.sdc
set copy [open $model_sdc w]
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
read_sdc $model_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# timing view and abstract
read_spef $build_dir/final/$design.spef
write_timing_model -corner $corner -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
