source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set mode $::env(SIGNOFF_MODE)

# the constraints place each port budget against the register nearest the mean clock arrival
# over all three corners, and write_sdc keeps it as a plain delay to that register
open_stage final {slow typical fast}
read_spef $build_dir/final/$design.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set sdc_file $::env(OUT_DIR)/${design}_$mode.sdc
write_sdc $sdc_file

# write_sdc ties each driving cell to the slow library, which a session of another corner does
# not load, so the library is left for the reader to find
set in [open $sdc_file]
set text [read $in]
close $in
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
set out [open $sdc_file w]
puts -nonewline $out $text
close $out
