source $::env(FLOW_DIR)/fagaras_stu/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

open_stage 2_grid {slow}
read_constraints

# the router's own settings, which the later stages find in the database
router_settings

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# spare clusters of the metal-only ECO base, fixed before the cells are placed; SLVT gates
# beside the port registers along the south edge; the channels and the north strip, kept
# for repeaters and ties by soft blockages, take clusters too
if {[info exists ::env(SPARES)]} {
  source $::env(FLOW_DIR)/spares.tcl
  file mkdir $build_dir/3_place

  # The rows under the template tables hold the skid and select logic of the west bytes of the
  # ingress link, packed to the full, and a cluster among them cost those paths over 100 ps at
  # placement. A cluster may stand there only at the strip's ends, at the die's west edge or
  # east of the tables.
  set end_room 4.0
  set tables [instances_of fakeram_256x64]
  set under_west [expr {[microns [[[ord::get_db_block] getCoreArea] xMin]] + $end_room}]
  set under_east [tcl::mathfunc::max {*}[lmap table $tables {microns [[$table getBBox] xMax]}]]
  set under_top [tcl::mathfunc::min {*}[lmap table $tables {microns [[$table getBBox] yMin]}]]
  insert_spares {south} {} 12.0 0 [list [list $under_west 0 $under_east $under_top]] $build_dir/3_place/spares.tsv
}

# a buffer at every port, which sign-off asks for where a port switches
buffer_ports -inputs -outputs

# global placement
set crowd [create_blockage -region [list 0 [expr {$band_height - $pin_crowd_depth}] $top_width $band_height] \
  -max_density $pin_crowd_density]
global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $routability_target
odb::dbBlockage_destroy $crowd

# scan chains by location, through the top's registers and then slices 0 to 3
file mkdir $build_dir/3_place
scan_stitch $scan_chains clk $scan_band $synchronizer_pattern [lmap inst [instances_of stu_slice] {$inst getName}] \
  $build_dir/3_place/scan_chains.txt

# the scan inputs have loads only once the chains are stitched, so each gets its port
# buffer here unless the chain already starts on a buffer
foreach port [get_ports scan_in*] {
  set net [get_nets -of_objects $port]
  set masters [lmap pin [get_pins -of_objects $net -filter "direction == input"] \
    {get_property [get_cells -of_objects $pin] ref_name}]
  if {![llength $masters] || [llength [lsearch -all -inline -not $masters BUF*]] == 0} {
    continue
  }
  set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
  insert_buffer -buffer_cell $port_buffer -net [get_full_name $net] \
    -location [list [expr {[microns [$box xMin]] - 1.0}] [microns [$box yMin]]] \
    -buffer_name scan_input -net_name scan_input
}

# synthesis ties all the far slices' unused inputs to one cell; each such pin gets a tie
# of its own beside it, in the north strip for the north edge and in the row channel for
# the south edge
set block [ord::get_db_block]
set placed_ties 0
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {![regexp {^TIE(LO|HI)} [$master getName] -> level] || [string match spare_* [$tie getName]]} {
    continue
  }
  set output [[$tie findITerm [expr {$level eq "LO" ? "L" : "H"}]] getMTerm]
  set net [[$tie findITerm [$output getName]] getNet]
  foreach load [$net getITerms] {
    set slice [$load getInst]
    if {[[$slice getMaster] getName] ne "stu_slice"} {
      continue
    }
    set pin [$load getBBox]
    set box [$slice getBBox]
    if {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + [dbu [expr {$north_strip / 2}]]}]
    } else {
      set y [expr {[$box yMin] - [dbu [expr {$row_channel / 2}]]}]
    }
    set name "tie_[$slice getName]_$placed_ties"
    set own_tie [odb::dbInst_create $block $master $name]
    # a net named like a cell lost its parasitics at sign-off, so the net is named apart
    set own_net [odb::dbNet_create $block ${name}_net]
    [$own_tie findITerm [$output getName]] connect $own_net
    $load disconnect
    $load connect $own_net
    $own_tie setLocation [$pin xMin] $y
    $own_tie setPlacementStatus PLACED
    incr placed_ties
  }
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "ties: $placed_ties placed beside the far slices' pins"

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# congestion
global_route -verbose -allow_congestion -congestion_report_file $build_dir/3_place/congestion.rpt
estimate_parasitics -global_routing

report_stage $build_dir/3_place/report.txt
save_stage 3_place
