source $::env(FLOW_DIR)/fagaras_stu/setup.tcl

# the routed top of release 1.1
read_db $::env(START_DB)
read_libraries {slow fast}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

# upper grid, derived in the plan from the bump map: each M9 strap pair repeats five times in
# a bump pitch, so a strap of each net runs under every bump column of that net
set bump_pitch 40.0
set vdd_bump_x 23.5
set vss_bump_x 3.5
set m9_width 2.0
set m9_pitch [expr {$bump_pitch / 5}]
set upper_width 2.0
set upper_spacing 1.0

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getTechVia]
  }
  return $via
}

# The V7 vias and the M7 metal inside them stay, so each M8 strap keeps its centre over the
# 1.0 vias and only grows to the full width.
set old_m8 {}
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set remove [expr {[[[via_of $box] getBottomLayer] getName] eq "M8"}]
      } else {
        set layer [[$box getTechLayer] getName]
        set remove [expr {$layer in {M8 M9}}]
        if {$layer eq "M8"} {
          lappend old_m8 [list [expr {([$box yMin] + [$box yMax]) / 2}] $net_name]
        }
      }
      if {$remove} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  # a pin with M8 or M9 shapes goes, and its shapes on lower layers come back as a pin of their own
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set upper 0
      set lower {}
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] in {M8 M9}} {
          set upper 1
        } else {
          lappend lower [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {!$upper} {
        continue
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
  }
}
puts "removed $removed M8 and M9 shapes and V8 vias"

# M8: the 1.0 straps at full width, and one more wherever a strap of full width fits between
# two of them, taking the nets in turn
set half [dbu [expr {$upper_width / 2}]]
set gap [dbu $upper_spacing]
set straps {}
foreach strap [lsort -integer -index 0 -unique $old_m8] {
  lappend straps $strap
}
set m8_straps {}
set extra_net VDD
for {set index 0} {$index < [llength $straps]} {incr index} {
  lassign [lindex $straps $index] centre net_name
  lappend m8_straps [list $centre $net_name]
  if {$index + 1 == [llength $straps]} {
    set room [expr {[$core yMax] - ($centre + $half + $gap)}]
    set next [expr {$centre + 2 * $half + $gap}]
  } else {
    set next_centre [lindex $straps $index+1 0]
    set room [expr {($next_centre - $half - $gap) - ($centre + $half + $gap)}]
    set next [expr {($centre + $next_centre) / 2}]
  }
  if {$room >= 2 * $half} {
    lappend m8_straps [list $next $extra_net]
    set extra_net [expr {$extra_net eq "VDD" ? "VSS" : "VDD"}]
  }
}

# M9: straps across the core under the bump columns; they are the supply pins
proc strap_centres {known pitch low high width} {
  set centre $known
  while {$centre - $pitch - $width / 2 >= $low} {
    set centre [expr {$centre - $pitch}]
  }
  set centres {}
  for {} {$centre + $width / 2 <= $high} {set centre [expr {$centre + $pitch}]} {
    lappend centres $centre
  }
  return $centres
}

set x_low [microns [$core xMin]]
set x_high [microns [$core xMax]]
foreach {net_name bump_x} [list VDD $vdd_bump_x VSS $vss_bump_x] {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [lindex [$net getBTerms] 0]
  foreach strap $m8_straps {
    lassign $strap centre strap_net
    if {$strap_net eq $net_name} {
      odb::dbSBox_create $swire $m8 [$core xMin] [expr {$centre - $half}] [$core xMax] [expr {$centre + $half}] STRIPE
    }
  }
  foreach x [strap_centres $bump_x $m9_pitch $x_low $x_high $m9_width] {
    set left [dbu [expr {$x - $m9_width / 2}]]
    set right [dbu [expr {$x + $m9_width / 2}]]
    odb::dbSBox_create $swire $m9 $left [$core yMin] $right [$core yMax] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 $left [$core yMin] $right [$core yMax]
    $pin setPlacementStatus FIRM
  }
}
puts "M8 straps: [llength $straps] of release 1.1 widened, [expr {[llength $m8_straps] - [llength $straps]}] added"

# V8 only, since new V7 vias would change M7; closer V8 cuts break the kit's spacing rules
define_pdn_grid -name upper -existing
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
save_stage final

# parasitics again, since the signal wires on M7 now lie under other M8 metal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
read_spef $build_dir/final/$design.spef

set out [open $build_dir/final/report.txt w]
puts $out "design $design"
report_corner_slack $out {slow fast}
close $out
report_checks -path_delay max -scenes slow -format full_clock
report_checks -path_delay min -scenes fast -format full_clock
report_check_types -max_slew -max_capacitance -max_fanout -violators
