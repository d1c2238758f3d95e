source $::env(FLOW_DIR)/stu_slice/setup.tcl
source $::env(FLOW_DIR)/eco.tcl

# the released slice, routed and filled
read_db $::env(START_DB)
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

remove_fillers
set status [lock_cells]
global_route -start_incremental

# Action 3 (translate) reaches the rewriter as action 2 (set), with the PCP taken from the
# input tag when there is one, so the 1.0 logic behind the path register builds the new tag:
#   action' = action == 3 ? 2 : action
#   pcp'    = action == 3 && vlan_tag ? input_tci[15:13] : pcp
# Bits of the path register, from the copy record: vlan_action [10:9], pcp [13:11],
# vlan_tag 59, window [267:76], so input_tci [15:13] is [155:153]. The flops give QN, so
# every net below carries the inverse of its field.
proc path_bit {bit} {
  return [pin_net "u_walker.path_copy\[$bit\]\$_DFF_P_" QN]
}
set action0_n [path_bit 9]
set action1_n [path_bit 10]
set vlan_tag_n [path_bit 59]

# the functional loads move to the remapped nets first, so that the new gates keep the
# register outputs
set remapped_action0_n [new_net eco1_remapped_action0_n]
set moved [move_loads $action0_n $remapped_action0_n]
set touched [list $action0_n $action1_n $vlan_tag_n $remapped_action0_n]
for {set k 0} {$k < 3} {incr k} {
  set pcp_n($k) [path_bit [expr {11 + $k}]]
  set tci_n($k) [path_bit [expr {153 + $k}]]
  set remapped_pcp_n($k) [new_net eco1_remapped_pcp${k}_n]
  lappend moved {*}[move_loads $pcp_n($k) $remapped_pcp_n($k)]
  lappend touched $pcp_n($k) $tci_n($k) $remapped_pcp_n($k)
}

set action0 [new_net eco1_action0]
set select [new_net eco1_pcp_select]
set select_n [new_net eco1_pcp_select_n]
lappend touched $action0 $select $select_n

set added {}
lappend added [add_cell INVx1_ASAP7_75t_R eco1_action0_inv [list A $action0_n Y $action0]]
lappend added [add_cell NAND2x1_ASAP7_75t_R eco1_action0_nand \
  [list A $action0 B $action1_n Y $remapped_action0_n]]
lappend added [add_cell NOR3x1_ASAP7_75t_R eco1_pcp_select_nor \
  [list A $action0_n B $action1_n C $vlan_tag_n Y $select]]
lappend added [add_cell INVx1_ASAP7_75t_R eco1_pcp_select_inv [list A $select Y $select_n]]
for {set k 0} {$k < 3} {incr k} {
  lappend added [add_cell AO22x1_ASAP7_75t_R eco1_pcp${k}_mux \
    [list A1 $select A2 $tci_n($k) B1 $select_n B2 $pcp_n($k) Y $remapped_pcp_n($k)]]
}
puts "eco: added [llength $added] cells: [lmap inst $added {$inst getName}]"
puts "eco: moved loads: $moved"

# nothing of the 1.0 logic should be left without loads
set removed [sweep_dead $touched]
puts "eco: swept [llength $removed] cells: $removed"
set kept {}
foreach net $touched {
  if {[[ord::get_db_block] findNet [$net getName]] ne "NULL"} {
    lappend kept $net
  }
}
set touched $kept

# new cells into free sites near their place, every other cell held
detailed_placement
check_placement
unlock_cells $status
global_connect

# incremental route of the nets whose pins changed
set dropped [drop_wires $touched]
puts "eco: $dropped nets lose their wires"
global_route -end_incremental -verbose -congestion_report_file $build_dir/5_route/congestion.rpt
file mkdir $build_dir/5_route
detailed_route -output_drc $build_dir/5_route/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $build_dir/5_route/antenna.rpt]

save_stage 5_route

# timing on extracted wires
extract_routed $platform_dir/rcx_patterns.rules
set out [open $build_dir/5_route/report.txt w]
puts $out "design $design"
report_corner_slack $out {slow fast}
puts $out "eco_cells_added [llength $added]"
puts $out "eco_cells_swept [llength $removed]"
puts $out "eco_loads_moved [llength $moved]"
puts $out "eco_nets_dropped $dropped"
puts $out "antenna_violations $antennas"
set violations 0
if {[file exists $build_dir/5_route/drc.rpt]} {
  set report [open $build_dir/5_route/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts $out "router_violations $violations"
dict for {name value} [area_figures] {
  puts $out "$name $value"
}
close $out
foreach inst $added {
  report_checks -path_delay max -scenes slow -through [get_pins [$inst getName]/Y]
  report_checks -path_delay min -scenes fast -through [get_pins [$inst getName]/Y]
}
