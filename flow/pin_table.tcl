source $::env(FLOW_DIR)/common.tcl

set design $::env(DESIGN)
read_db $build_dir/final/$design.odb

# one row a signal pin, at the centre of its shape
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach term [$block getBTerms] {
  # the supply pins are the grid's straps, which lie on no edge
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set layers {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[llength $layers] != 1} {
    error "pin $name has shapes on [llength $layers] layers"
  }

  set box [$term getBBox]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    error "pin $name is not on an edge of the die"
  }

  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  lappend rows [list $name [string tolower [$term getIoType]] $edge [lindex $layers 0] $x $y]
}

set out [open $::env(PIN_FILE) w]
puts $out "name,direction,edge,layer,x_um,y_um"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $out [join $row ,]
}
close $out
