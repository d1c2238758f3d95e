source $::env(FLOW_DIR)/stu_slice/setup.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan.tcl

read_lefs
read_libraries {slow}
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$slice_width - $core_margin_x}] [expr {$slice_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
set entry_banks [instances_of fakeram_256x64]
set path_tables [instances_of fakeram_256x128]
set counter_files [instances_of fakeregfile_128x64]
if {[llength $entry_banks] != 2 || [llength $path_tables] != 1 || [llength $counter_files] != 1} {
  error "expected two entry banks, one path table and one counter file"
}
lassign $entry_banks outer_bank inner_bank

# the kit's macros have every pin on their west edge, so MY turns them to the logic
set outer_x $core_margin_x
set outer_right [expr {$outer_x + [width_of $outer_bank]}]
set inner_x [expr {$outer_right + $pin_channel}]
set inner_right [expr {$inner_x + [width_of $inner_bank]}]

set y $column_base
foreach inst [list $outer_bank {*}$path_tables] {
  place_macro -macro_name [$inst getName] -location [list $outer_x $y] -orientation MY
  set y [expr {$y + [height_of $inst] + $stack_gap}]
}

set y [expr {$column_base + [height_of $outer_bank] + $inner_gap}]
foreach inst [list $inner_bank {*}$counter_files] {
  set x [expr {$inner_right - [width_of $inst]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  set y [expr {$y + [height_of $inst] + $stack_gap}]
}

# keep-outs: halos cut from the rows, and soft bands at the pin faces
foreach inst [concat $entry_banks $path_tables $counter_files] {
  $inst setPlacementStatus FIRM
  pin_face_keepout $inst $macro_halo $pin_keepout
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
scan_swap

# pins
source $::env(FLOW_DIR)/stu_slice/pin_order.tcl
place_edge_pins south $pin_layer_vertical $south_pins $pin_margin [expr {$slice_width - $pin_margin}]
place_opposite_pins $north_pins
set middle [expr {$slice_height / 2}]
place_edge_pins east $pin_layer_horizontal $east_pins [expr {$middle - $inner_pin_span / 2}] \
  [expr {$middle + $inner_pin_span / 2}]

report_design_area
save_stage 1_floorplan
write_pin_placement $build_dir/1_floorplan/$design.pins.tcl
