source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/sizes.tcl

set design stu_slice

# steps of the router's own, from the tools
if {[info exists ::env(ROUTER_HOOKS)]} {
  source $::env(ROUTER_HOOKS)
}

set macro_lefs {}
set macro_libs {}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
}

# the register file's view with its supply bars pulled back from the pins (flow/macro_lef.py)
set macro_lefs [lreplace $macro_lefs end end $build_dir/macros/fakeregfile_128x64.lef]

# the outer rails would stick out of the die, which the grid cannot repair
set core_margin_x 0.216
set core_margin_y 0.27

# partitions placed in this level
set partitions {}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M3
set pin_layer_horizontal M4
set pin_margin 0.5

# macros; the columns stand on column_base from the sizes, and the inner column starts
# a halo above the outer entry bank so that its pins face open rows; macros stacked in a
# column keep two M4 tracks apart, or the wires to their end pins crowd each other
set macro_halo 2.0
set pin_channel 4.0
set pin_keepout 4.0
set inner_gap 2.16
set stack_gap 0.096
set inner_pin_span 10.0

# scan
set scan_chains 8
set scan_band 10.0
set synchronizer_pattern *first_stage*

# placement
set place_density 0.62

# clock tree; clock wires are estimated on M5, where the tree runs, not with the
# platform's figure for the lower layers
set clock_tree_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
set clock_max_skew 20

# hold repair keeps a margin for the flat timing of the top, which reads hold inside a
# block some picoseconds worse than the block alone
set hold_margin 6

# fill
set fill_cells {}
foreach flavor $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set fill_after_route 1

# final report, without clock figures
set final_clock_reports 0

# settings of a later speed grade, over those above
if {[info exists ::env(GRADE)]} {
  source $::env(FLOW_DIR)/stu_slice/grade_$::env(GRADE).tcl
}
