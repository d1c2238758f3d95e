source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set spef [string map [list %corner% $corner] $::env(SPEF)]
foreach file [list $build_dir/final/$design.odb $spef] {
  if {![file readable $file]} {
    error "clock slew: $file is missing"
  }
}

open_stage final [list $corner]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

# every pin from each clock port through buffers, inverters, gates and muxes down to the
# clock pins of the registers, macros and partitions
set visited [dict create]
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend frontier [get_nets -of_objects $source]
  }
}
set rows {}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $visited [get_full_name $net]]} {
    continue
  }
  dict set visited [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    lappend rows [list $pin $master]
    if {[get_property $pin is_register_clock] || [get_property $cell is_macro]
        || [get_property $cell is_hierarchical] || [string match fake* $master]} {
      continue
    }
    set library_cell [get_lib_cells -quiet */$master]
    if {$library_cell ne "" && [get_property $library_cell is_sequential]
        && ![string match ICG* $master]} {
      continue
    }

    # the clock leaves a cell only where timing propagates it, so data pins stay out
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {![llength [get_property $output clocks]]} {
        continue
      }
      lappend rows [list $output $master]
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend frontier $next
      }
    }
  }
}

set out [open $::env(OUT_FILE) w]
puts $out "# design $design mode $mode corner $corner"
foreach row $rows {
  lassign $row pin master
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    set slew unknown
  } else {
    set slew [format %.2f $slew]
  }
  puts $out [join [list [get_full_name $pin] $master $slew] \t]
}
close $out
puts "clock slew: [llength $rows] pins of the clock tree written"
