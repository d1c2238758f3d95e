source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/sizes.tcl

set design fagaras_stu

# steps of the router's own, from the tools
if {[info exists ::env(ROUTER_HOOKS)]} {
  source $::env(ROUTER_HOOKS)
}
set slice_views $::env(SLICE_VIEWS)
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $slice_views/stu_slice.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib $slice_views/stu_slice_%corner%.lib]

# rows stop short of the south and north edges, where the grid could not reach their rails
set core_margin_y 0.27

# partitions placed in this level
set partitions stu_slice

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M3
set pin_layer_horizontal M4
set pin_margin 0.5
set port_buffer BUFx2_ASAP7_75t_R

# slices and template tables
set slice_halo 1.0
set macro_halo 2.0
set pin_channel 4.0
set pin_keepout 4.0
set table_clearance 11.52

# scan
set scan_chains 8
set scan_band 10.0
set synchronizer_pattern *first_stage*

# placement; the top rows of the band, where the wires to the slices' south pins turn,
# are held to a lower density while the cells spread
set place_density 0.60
set routability_target 0.6
set pin_crowd_depth 12.0
set pin_crowd_density 30

# clock tree; clock wires are estimated on M5, where the tree runs, and the slice's own
# tree is measured at the slew of a leaf buffer
set clock_tree_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
set clock_max_skew 20
set slice_clock_slew 15

# hold repair keeps a margin above the slice's, so that the slices' output hold budgets hold in flat timing
set hold_margin 10

# fill
set fill_cells {}
foreach flavor $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set fill_after_route 0

# final report, with the clock spread and the slices' clock offsets
set final_clock_reports 1

# settings of a later speed grade, over those above
if {[info exists ::env(GRADE)]} {
  source $::env(FLOW_DIR)/fagaras_stu/grade_$::env(GRADE).tcl
}
