source $::env(FLOW_DIR)/fagaras_stu/setup.tcl

# the routed slice alone at one corner, from its hand-off netlist and parasitics
set corner $::env(CORNER)
set macro_lefs {}
set macro_libs {}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
}
read_lefs
read_libraries [list $corner]
read_verilog $::env(SLICE_NETLIST)
link_design stu_slice

# the clock as the top's leaf buffer gives it, without derates, so that early and late agree
create_clock -name clk -period 888.9 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_transition $slice_clock_slew [get_ports clk]
read_spef [string map [list %corner% $corner] $::env(SLICE_SPEF)]

# mean arrival over the registers; those behind a gate whose enable is tied get no clock
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [string match *INF* $arrival]} {
    continue
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {!$count} {
  error "slice clock: no clocked register"
}
file mkdir $build_dir/slice_clock
set out [open $build_dir/slice_clock/$corner.txt w]
puts $out [format "register_mean_ps %.1f" [expr {$total / $count}]]
puts $out "registers $count"
close $out
