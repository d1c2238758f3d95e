source $::env(FLOW_DIR)/stu_slice/setup.tcl

set corner $::env(CORNER)
open_stage 3_place [list $corner]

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
read_sdc $model_dir/model_$corner.sdc
source $platform_dir/setRC.tcl

estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${design}_$corner $model_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $model_dir/$design.lef
}
