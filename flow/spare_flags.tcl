source $::env(FLOW_DIR)/common.tcl

read_db $::env(ODB)

# a bad copy: one spare gate loses its dont_touch and one spare flop gains it
if {[info exists ::env(BAD_COPY)]} {
  set block [ord::get_db_block]
  [$block findInst spare_c00_nand2_0] setDoNotTouch 0
  [$block findInst spare_c00_dff_0] setDoNotTouch 1
}

# gates and ties dont_touch, flops free, so that the tree builder can take the flops
set gates 0
set flops 0
set wrong {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set flop [string match spare_*_dff_* $name]
  if {$flop} {
    incr flops
  } else {
    incr gates
  }
  if {[$inst isDoNotTouch] == $flop} {
    lappend wrong $name
  }
}
set out [open $::env(RESULT) w]
if {$gates == 0 || $flops == 0} {
  puts $out "FAIL $::env(DESIGN) dont_touch: no spare gates or flops in $::env(ODB)"
} elseif {[llength $wrong]} {
  puts $out "FAIL $::env(DESIGN) dont_touch: [llength $wrong] spares with the wrong flag, first [lindex $wrong 0]"
} else {
  puts $out "PASS $::env(DESIGN) dont_touch: $gates spare gates and ties dont_touch, $flops spare flops free"
}
close $out
