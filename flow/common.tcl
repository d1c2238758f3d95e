set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# kit views
set vt_flavors {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set corner_files {slow SS fast FF typical TT}

proc read_lefs {} {
  global platform_dir vt_flavors macro_lefs
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_libraries {corners} {
  global platform_dir vt_flavors corner_files macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_files $corner]
    foreach flavor $vt_flavors {
      foreach kind {AO INVBUF OA SEQ SIMPLE} {
        set file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${flavor}VT_${tag}_nldm_2201*.lib* \
                       $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${flavor}VT_${tag}_nldm_2111*.lib*]
        read_liberty -corner $corner [lindex $file 0]
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner [string map [list %corner% $corner] $lib]
    }
  }
}

# databases pass between stages, and DEF goes to the picture and to sign-off
proc open_stage {stage corners} {
  global build_dir design
  read_db $build_dir/$stage/$design.odb
  read_libraries $corners
}

proc save_stage {stage} {
  global build_dir design
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design.odb
  write_def $build_dir/$stage/$design.def
  write_verilog $build_dir/$stage/$design.v
}

proc read_constraints {} {
  global platform_dir
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# a soft band in front of a macro's pin face leaves the router room to fan its pins out
proc pin_face_keepout {inst halo depth} {
  set box [$inst getBBox]
  set face [expr {[microns [$box xMax]] + $halo}]
  create_blockage -soft -region [list $face [microns [$box yMin]] [expr {$face + $depth}] \
    [microns [$box yMax]]]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}


# utilization counts cells and macros over the core, less the partitions and the channels between them
proc area_figures {} {
  global partitions
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0.0
  set macros 0.0
  set hull {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] in $partitions} {
      set box [$inst getBBox]
      if {$hull eq ""} {
        set hull [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $hull x0 y0 x1 y1
      set hull [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set placeable $core_area
  if {$hull ne ""} {
    lassign $hull x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set placeable [expr {$core_area - [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  }
  return [dict create cell_area_um2 [format %.1f $cells] macro_area_um2 [format %.1f $macros] \
    placeable_area_um2 [format %.1f $placeable] \
    utilization_pct [format %.1f [expr {100.0 * ($cells + $macros) / $placeable}]]]
}

proc report_stage {file} {
  global design
  set out [open $file w]
  puts $out "design $design"
  dict for {name value} [area_figures] {
    puts $out "$name $value"
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [get_property [find_timing_paths -path_delay max -path_group $name] slack]
    set total 0.0
    foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts $out [format "wns_%s_ps %.1f" $name $worst]
    puts $out [format "tns_%s_ps %.1f" $name $total]
  }
  puts $out [format "wns_ps %.1f" [sta::worst_slack -max]]
  puts $out [format "tns_ps %.1f" [sta::total_negative_slack -max]]
  close $out
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max
  report_tns
  report_wns
}

# worst and total setup and hold slack of each corner over every path group
proc report_corner_slack {out corners} {
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -scenes $corner] \
        {get_property $path slack}]]
      set total 0.0
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [get_property $path slack]}]
      }
      puts $out [format "%s_wns_%s_ps %.1f" $check $corner $worst]
      puts $out [format "%s_tns_%s_ps %.1f" $check $corner $total]
    }
  }
}
