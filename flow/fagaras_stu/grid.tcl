source $::env(FLOW_DIR)/fagaras_stu/setup.tcl

open_stage 1_floorplan {slow}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps for the top's own cells, and a mesh on M7 to M9 over the whole outline
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 takes the widest strap and the wide metal spacing of the kit, from the bottom row edge at
# y = 0.27 um. M9 puts a strap of each net under every bump column, VSS first at x = 3.5 um.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.27
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 3.5 -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# closer vias break the kit's spacing rules on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# the slices' supply pins on M6 are reached from the M7 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells stu_slice -halo [lrepeat 4 $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# the template tables' supply bars run on M4 under the M5 straps
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid tables -layers {M4 M5}

pdngen

# The supply pins are the same in both grades, since a chip takes either in the same place.
# Each M9 strap is a pin of its own over the rows, and the pins at the outline lose their M8
# shapes.
set block [ord::get_db_block]
set core [$block getCoreArea]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  set m9_straps {}
  foreach pin [$bterm getBPins] {
    set lower {}
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      switch [$layer getName] {
        M8 {}
        M9 { lappend m9_straps [list [$box xMin] [$box xMax]] }
        default { lappend lower [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    if {[llength $lower] > 0} {
      set pin [odb::dbBPin_create $bterm]
      foreach box $lower {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus $status
    }
  }
  foreach strap [lsort -integer -index 0 $m9_straps] {
    lassign $strap left right
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 $left [$core yMin] $right [$core yMax]
    $pin setPlacementStatus FIRM
  }
}

# the kit gives M8 and M9 no resistance, which a drop analysis of this mesh would stop on
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_grid
