source $::env(FLOW_DIR)/common.tcl

set design $::env(DESIGN)
set lef $::env(LEF)
set corners $::env(CORNERS)
set liberty $::env(LIBERTY)
set pin_file $::env(PINS)
set netlist $::env(NETLIST)
set macro_lefs $::env(LINK_LEFS)

set results [open $::env(RESULT) w]
set failed 0

proc verdict {passed name text} {
  global results failed design
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    set failed 1
  }
  puts $results "$word $name $design: $text"
  puts "$word $name $design: $text"
}

proc plain_direction {direction} {
  set direction [string tolower $direction]
  if {$direction eq "bidirect"} {
    return inout
  }
  return $direction
}

# a view's pins against the abstract
proc pin_differences {view pins} {
  global abstract
  set problems {}
  set seen [dict create]
  foreach pair $pins {
    lassign $pair name direction
    if {[dict exists $seen $name]} {
      lappend problems "$name is listed twice"
      continue
    }
    dict set seen $name 1
    if {![dict exists $abstract $name]} {
      lappend problems "$name is not in the abstract"
    } elseif {[dict get $abstract $name direction] ne $direction} {
      lappend problems "$name is $direction in the $view, [dict get $abstract $name direction] in the abstract"
    }
  }
  foreach name [lsort -dictionary [dict keys $abstract]] {
    if {![dict exists $seen $name]} {
      lappend problems "$name is missing"
    }
  }
  return $problems
}

proc report_pins {name view count problems} {
  if {[llength $problems]} {
    verdict 0 $name "[llength $problems] differences from the abstract, first [join [lrange $problems 0 2] {; }]"
  } else {
    verdict 1 $name "$count pins as in the abstract"
  }
}

# inputs
set missing {}
foreach file [concat $lef $pin_file $netlist $macro_lefs \
                [lmap corner $corners {string map [list %corner% $corner] $liberty}]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  verdict 0 files "missing [join $missing {, }]"
  close $results
  exit 1
}

# abstract
read_lefs
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  verdict 0 lef-block "no cell $design in [file tail $lef]"
  close $results
  exit 1
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
verdict [expr {[$master getType] eq "BLOCK"}] lef-block "class [$master getType], $width x $height um"

set abstract [dict create]
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  dict set abstract [$term getName] [dict create direction [plain_direction [$term getIoType]] shapes $shapes]
}

# pin file against the abstract's shapes
set header {name direction edge layer x_um y_um}
set problems {}
set rows {}
set in [open $pin_file]
set lines [split [string trimright [read $in] \n] \n]
close $in
if {[lindex $lines 0] ne [join $header ,]} {
  lappend problems "header is not [join $header ,]"
}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line ,]
  lassign $fields name direction edge layer x y
  if {[llength $fields] != 6 || $direction ni {input output inout} || $edge ni {south north west east}
      || ![string is double -strict $x] || ![string is double -strict $y]} {
    lappend problems "line $number unreadable"
    continue
  }
  lappend rows [list $name $direction]
  if {![dict exists $abstract $name]} {
    continue
  }
  set touching {}
  foreach shape [dict get $abstract $name shapes] {
    lassign $shape shape_layer x0 y0 x1 y1
    if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      if {$y0 == 0} { lappend touching south }
      if {$y1 == $height} { lappend touching north }
      if {$x0 == 0} { lappend touching west }
      if {$x1 == $width} { lappend touching east }
      lappend touching inside
    }
  }
  if {![llength $touching]} {
    lappend problems "$name has no $layer shape at $x $y"
  } elseif {$edge ni $touching} {
    lappend problems "$name is not on the $edge edge"
  }
}
set problems [concat $problems [pin_differences "pin file" $rows]]
report_pins pin-file "pin file" [llength $rows] $problems

# one timing view a corner
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [string map [list %corner% $corner] $liberty]
}
foreach corner $corners {
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    verdict 0 liberty-$corner "no cell $design in a library ${design}_$corner"
    continue
  }
  set pins [lmap pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
    list [get_name $pin] [plain_direction [get_property $pin direction]]
  }]
  report_pins liberty-$corner "$corner Liberty" [llength $pins] [pin_differences "$corner Liberty" $pins]
}

# netlist ports
read_verilog $netlist
link_design $design
set ports [lmap port [get_ports *] {list [get_name $port] [plain_direction [get_property $port direction]]}]
report_pins netlist-ports netlist [llength $ports] [pin_differences netlist $ports]

close $results
exit $failed
