source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set out_file $::env(OUT_FILE)
set bus_pins $::env(BUS_PINS)
if {![file readable $build_dir/final/$design.odb]} {
  error "bus wires: $build_dir/final/$design.odb is missing"
}

open_stage final {slow}

# bus pins, as the slice's own ports or as the pins of its instances in the top
set candidates {}
if {$partitions eq ""} {
  lappend candidates - [get_ports *]
}
foreach master $partitions {
  foreach inst [instances_of $master] {
    lappend candidates [$inst getName] [get_pins [$inst getName]/*]
  }
}
set pins {}
foreach {slice objects} $candidates {
  foreach pin $objects {
    set name [lindex [split [get_full_name $pin] /] end]
    foreach pattern $bus_pins {
      if {[string match $pattern $name]} {
        lappend pins [list $slice $name $pin]
        break
      }
    }
  }
}
if {![llength $pins]} {
  error "bus wires: no pin of $design matches $bus_pins"
}

proc drives {object} {
  set direction [get_property $object direction]
  if {[sta::object_type $object] eq "Port" || [$object is_top_level_port]} {
    return [expr {$direction eq "input"}]
  }
  return [expr {$direction eq "output"}]
}

# nets of each pin up to the first registers, forward from a pin that drives and back from
# one that loads, where the walk ends at register clock pins and so leaves the clock nets out
set out [open $out_file w]
puts $out [join {design slice pin net layer length_um} \t]
set rows 0
foreach entry $pins {
  lassign $entry slice name pin
  if {[drives $pin]} {
    set cone [get_fanout -from $pin -flat]
  } else {
    set cone [get_fanin -to $pin -flat]
  }
  set nets {}
  foreach member $cone {
    if {[drives $member]} {
      set net [get_nets -quiet -of_objects $member]
      if {$net ne ""} {
        lappend nets [sta::sta_to_db_net $net]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "bus wires: net [$net getName] of $name on $slice has no routed wire"
    }

    # centre-line lengths by layer, without vias
    set lengths [dict create]
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
      }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::delete_dbShape $shape

    # a net of vias alone is kept, with no length
    if {![dict size $lengths]} {
      dict set lengths - 0
    }
    foreach layer [lsort -dictionary [dict keys $lengths]] {
      puts $out [join [list $design $slice $name [$net getName] $layer \
        [format %.3f [microns [dict get $lengths $layer]]]] \t]
      incr rows
    }
  }
}
close $out
puts "bus wires: [llength $pins] pins, $rows rows in $out_file"
