source $::env(FLOW_DIR)/common.tcl

set design $::env(DESIGN)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc $::env(SDC)
set macro_lefs $::env(LINK_LEFS)
set macro_libs $::env(LINK_LIBS)

set results [open $::env(RESULT) w]
set failed 0

proc verdict {passed name text} {
  global results failed design mode
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    set failed 1
  }
  puts $results "$word $name $design $mode: $text"
  puts "$word $name $design $mode: $text"
}

proc warnings_in {text} {
  return [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
}

# inputs
set missing {}
foreach file [concat $netlist $spef $sdc $macro_lefs [string map [list %corner% $corner] $macro_libs]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  verdict 0 files "missing [join $missing {, }]"
  close $results
  exit 1
}

# netlist at one corner
read_lefs
read_libraries [list $corner]
read_verilog $netlist
link_design $design

# instances without a timing model
set models [dict create]
set unmodelled {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {![dict exists $models $name]} {
    dict set models $name [expr {[get_lib_cells -quiet */$name] ne ""}]
  }
  if {![dict get $models $name]} {
    lappend unmodelled [$inst getName]
  }
}
if {[llength $unmodelled]} {
  verdict 0 link-$corner "[llength $unmodelled] instances without a timing model, first [lrange $unmodelled 0 4]"
} else {
  verdict 1 link-$corner "[dict size $models] cell types, each with a timing model"
}

# parasitics and constraints
# A warning from either reader names a net or port that the netlist lacks, so it fails the view.
with_output_to_variable text {read_spef $spef}
set spef_warnings [warnings_in $text]
with_output_to_variable text {read_sdc $sdc}
set sdc_warnings [warnings_in $text]
if {[llength $spef_warnings]} {
  verdict 0 spef-$corner "[llength $spef_warnings] warnings, first [lindex $spef_warnings 0]"
} else {
  verdict 1 spef-$corner "[file tail $spef] read without warnings"
}
if {[llength $sdc_warnings]} {
  verdict 0 sdc-$corner "[llength $sdc_warnings] warnings, first [lindex $sdc_warnings 0]"
} else {
  verdict 1 sdc-$corner "[file tail $sdc] read without warnings"
}

# drivers of loaded nets that the parasitics leave out, in whole or in part
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set counted 0
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
    incr counted
    continue
  }
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} {
    lappend unannotated $name
  }
}
if {$counted != 2} {
  verdict 0 parasitics-$corner "the annotation report could not be read"
} elseif {[llength $unannotated]} {
  verdict 0 parasitics-$corner "[llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 4]"
} else {
  verdict 1 parasitics-$corner "every loaded driver annotated from [file tail $spef]"
}

# paths under the mode's constraints
report_checks -path_delay min_max -format full_clock > $::env(REPORT)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  verdict 0 paths-$corner "no constrained path under [file tail $sdc]"
} else {
  verdict 1 paths-$corner [format "worst setup %.1f ps, hold %.1f ps under %s" $setup $hold [file tail $sdc]]
}

close $results
exit $failed
