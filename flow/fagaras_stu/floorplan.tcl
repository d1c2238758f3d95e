source $::env(FLOW_DIR)/fagaras_stu/setup.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan.tcl

read_lefs
read_libraries {slow}
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# outline, 1:2 with the short south edge against the switch core
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $top_width $top_height] \
  -core_area [list 0 $core_margin_y $top_width [expr {$top_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# slices in two columns of two above the band, the east column mirrored so that
# every slice turns its inner side to the centre channel; the east column ends a
# fraction of a site beyond the last row, so it is placed without the core check
set slices [instances_of stu_slice]
if {[llength $slices] != 4} {
  error "expected four slices, found [llength $slices]"
}
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set x [expr {$column * ($slice_width + $column_channel)}]
  set y [expr {$band_height + $row * ($slice_height + $row_channel)}]
  $inst setOrient [expr {$column ? "MY" : "R0"}]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# template tables against the west edge of the band, pins to the east like the slices'
# macros, so that the register port logic sits east of them; the gap above them carries
# the wires to the near slice's south pins over the tables, which outnumber the link pins below
set tables [instances_of fakeram_256x64]
set table_height [height_of [lindex $tables 0]]
set table_y [expr {floor(($band_height - $table_height - $table_clearance) / 0.048) * 0.048}]
set y $table_y
set x 0
foreach inst $tables {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
  set x [expr {$x + [width_of $inst] + $pin_channel}]
}

# keep-outs: halos cut from the rows, soft bands at the tables' pin faces, and the
# channels and the north strip kept for repeaters and ties
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $tables {
  pin_face_keepout $inst $macro_halo $pin_keepout
}
set slice_top [expr {$band_height + 2 * $slice_height + $row_channel}]
create_blockage -soft -region [list $slice_width $band_height \
  [expr {$slice_width + $column_channel}] $slice_top]
foreach x [list 0 [expr {$slice_width + $column_channel}]] {
  set y [expr {$band_height + $slice_height}]
  create_blockage -soft -region [list $x $y [expr {$x + $slice_width}] [expr {$y + $row_channel}]]
}
create_blockage -soft -region [list 0 $slice_top $top_width $top_height]

# scan flops
scan_swap

# pins
source $::env(FLOW_DIR)/fagaras_stu/pin_order.tcl
place_edge_pins south $pin_layer_vertical $south_pins $pin_margin [expr {$top_width - $pin_margin}]
# the register port's pins pass below and above the tables, half on each side
set half [expr {[llength $west_pins] / 2}]
place_edge_pins west $pin_layer_horizontal [lrange $west_pins 0 [expr {$half - 1}]] \
  0.5 [expr {$table_y - $macro_halo}]
place_edge_pins west $pin_layer_horizontal [lrange $west_pins $half end] \
  [expr {$table_y + $table_height + $macro_halo}] [expr {$band_height - 0.5}]
place_edge_pins east $pin_layer_horizontal $east_pins 1 [expr {$band_height - 1}]

report_design_area
save_stage 1_floorplan
write_pin_placement $build_dir/1_floorplan/$design.pins.tcl
