source $::env(FLOW_DIR)/common.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set spef_files [list $::env(TOP_SPEF)]
foreach slice $slices {
  lappend spef_files [string map [list %corner% $corner] $::env(SLICE_SPEF)]
}
foreach file [concat $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $spef_files $::env(SDC_FILES)] {
  if {![file readable $file]} {
    error "flat timing: $file is missing"
  }
}
file mkdir $out_dir

# both levels as netlists; only the memories come as macros
set macro_lefs {}
set macro_libs {}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $platform_dir/lib/NLDM/$macro.lib
}
read_lefs
read_libraries [list $corner]
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier fagaras_stu

proc read_parasitics {} {
  global spef_files slices
  read_spef [lindex $spef_files 0]
  foreach slice $slices file [lrange $spef_files 1 end] {
    read_spef -path $slice $file
  }
}

# the constraints' loads count only once the parasitics are read again after them
read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

# drivers of loaded nets that no parasitics reached; buffers that drive nothing are no concern
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}

# slack by path group
set out [open $out_dir/summary.txt w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out [format "clk_period_ps %.1f" [get_property [get_clocks clk] period]]
puts $out "unannotated_drivers $unannotated"
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set name [string map {" " _} $group]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -path_group [list $group]]
    if {![llength $paths]} {
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    puts $out [format "%s_%s_wns_ps %.1f" $check $name $worst]
    puts $out [format "%s_%s_tns_ps %.1f" $check $name $total]
    puts $out "${check}_${name}_failing $failing"
  }
}
close $out

# each slice's mean clock arrival, over its registers as its own constraints take them; the
# registers behind a gate whose enable is tied get no clock and are left out
set arrivals [dict create]
foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
  set name [get_full_name $pin]
  set slice [lindex [split $name /] 0]
  if {$slice ni $slices} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || [string match *INF* "$early $late"]} {
    continue
  }
  dict lappend arrivals $slice [list $early $late]
}

# the slice's constraints launch and capture its port budgets at the early and late arrival
# of the register nearest that mean, so the same register stands for the slice here
set out [open $out_dir/slice_pins.tsv w]
puts $out [join {slice pin direction mean_ps reference_early_ps reference_late_ps late_ps early_ps \
  slack_max_ps slack_min_ps} \t]
foreach slice $slices {
  if {![dict exists $arrivals $slice]} {
    error "flat timing: no clocked registers in $slice"
  }
  set pairs [dict get $arrivals $slice]
  set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]] \
    / [llength $pairs]}]
  set reference [lindex $pairs 0]
  foreach pair $pairs {
    set gap [expr {abs(([lindex $pair 0] + [lindex $pair 1]) / 2.0 - $mean)}]
    if {$gap < abs(([lindex $reference 0] + [lindex $reference 1]) / 2.0 - $mean)} {
      set reference $pair
    }
  }
  lassign $reference reference_early reference_late
  foreach pin [get_pins $slice/*] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set late [get_property $pin arrival_max]
      set early [get_property $pin arrival_min]
    } elseif {$direction eq "output"} {
      set late [get_property $pin required_max]
      set early [get_property $pin required_min]
    } else {
      continue
    }
    puts $out [join [list $slice [lindex [split [get_full_name $pin] /] end] $direction \
      [format %.3f $mean] [format %.3f $reference_early] [format %.3f $reference_late] $late $early \
      [get_property $pin slack_max] [get_property $pin slack_min]] \t]
  }
}
close $out

# worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock > $out_dir/hold.rpt
