proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive flavor]} {
    return SDF${edge}x${drive}_$flavor
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $bterm connect $net
  }
  return $net
}

# replace each plain flop by its scan twin, keeping name, nets and place
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrigin {*}$origin
      $scan setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

# second stage of a synchronizer, seen through at most one inverter
proc synchronizer_partner {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach load [$net getITerms] {
    set other [$load getInst]
    if {$other eq $inst} {
      continue
    }
    if {[is_scan_flop $other] && [[$load getMTerm] getName] eq "D"} {
      return $other
    }
    if {[string match INV* [[$other getMaster] getName]]} {
      foreach next [[[$other findITerm Y] getNet] getITerms] {
        set flop [$next getInst]
        if {[is_scan_flop $flop] && [[$next getMTerm] getName] eq "D"} {
          return $flop
        }
      }
    }
  }
  return ""
}

# serpentine through bands of the core, so that neighbours in a chain are neighbours on the die
proc order_by_location {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# keep each synchronizer's two stages together, the first stage never last
proc pair_synchronizers {ordered pattern} {
  set partner {}
  foreach inst $ordered {
    if {[string match $pattern [$inst getName]]} {
      set second [synchronizer_partner $inst]
      if {$second ne ""} {
        dict set partner $inst $second
      }
    }
  }
  set seconds [dict values $partner]
  set result {}
  foreach inst $ordered {
    if {$inst in $seconds} {
      continue
    }
    lappend result $inst
    if {[dict exists $partner $inst]} {
      lappend result [dict get $partner $inst]
    }
  }
  return $result
}

proc split_evenly {items parts} {
  set pieces {}
  set count [llength $items]
  for {set i 0} {$i < $parts} {incr i} {
    set first [expr {$i * $count / $parts}]
    set last [expr {($i + 1) * $count / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# hook an input pin, scan in or a partition's pin, to a new source and drop an old tie
proc connect_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dangling_tie $old
  }
  $iterm connect $net
}

proc connect_output_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dangling_tie $old
  }
  $bterm connect $net
}

# a tie or buffer left driving nothing goes, and so on back along its inputs
proc remove_dangling_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dangling_tie $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# chain elements are scan flops or lockup latches; each hop goes QN or Q to SI or D
proc stitch_segment {source elements} {
  foreach element $elements {
    set input [$element findITerm SI]
    if {$input eq "NULL"} {
      set input [$element findITerm D]
    }
    connect_input $input $source
    set source [output_net $element]
  }
  return $source
}

proc lockup_latch {name clock after} {
  set block [ord::get_db_block]
  set flavor [lindex [split [[$after getMaster] getName] _] end]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavor] $name]
  [$latch findITerm CLK] connect [port_net $clock]
  $latch setOrigin {*}[$after getLocation]
  $latch setPlacementStatus PLACED
  return $latch
}

# chains: core flops by location, a segment of its own for each other clock behind
# a lockup latch in chain 0, then the partitions' own chains in the given order
proc scan_stitch {chains core_clock band synchronizer_pattern partitions report} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
  }
  if {![dict exists $domains $core_clock]} {
    error "scan: no scan flop on $core_clock"
  }

  set head {}
  foreach clock [dict keys $domains] {
    if {$clock eq $core_clock} {
      continue
    }
    if {$clock eq ""} {
      error "scan: [llength [dict get $domains $clock]] scan flops with no clock port"
    }
    set segment [pair_synchronizers [order_by_location [dict get $domains $clock] $band] $synchronizer_pattern]
    lappend head {*}$segment [lockup_latch "scan_lockup_$clock" $clock [lindex $segment end]]
  }

  set core [pair_synchronizers [order_by_location [dict get $domains $core_clock] $band] $synchronizer_pattern]
  set total [expr {[llength $core] + [llength $head]}]
  set first_share [expr {max(0, $total / $chains - [llength $head])}]
  set pieces [list [lrange $core 0 [expr {$first_share - 1}]]]
  lappend pieces {*}[split_evenly [lrange $core $first_share end] [expr {$chains - 1}]]

  set file [open $report w]
  for {set i 0} {$i < $chains} {incr i} {
    set elements [lindex $pieces $i]
    if {$i == 0} {
      set elements [concat $head $elements]
    }
    set source [stitch_segment [port_net "scan_in\[$i\]"] $elements]
    foreach partition $partitions {
      set inst [$block findInst $partition]
      connect_input [$inst findITerm "scan_in\[$i\]"] $source
      set source [output_net_of_pin [$inst findITerm "scan_out\[$i\]"] $partition $i]
    }
    connect_output_port "scan_out\[$i\]" $source
    puts $file "chain $i [llength $elements] [join [lmap element $elements {$element getName}] { }]"
  }
  close $file
  puts "scan: $chains chains, [llength $core] $core_clock flops, [llength $head] in other domains"
}

proc output_net_of_pin {iterm partition index} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${partition}_scan_out_$index"]
    $iterm connect $net
  }
  return $net
}
