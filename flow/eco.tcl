# procedures of a functional ECO on a routed database

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_instance $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

# every placed cell is locked, so that the placer moves only the new ones; the status of
# each is kept to be given back
proc lock_cells {} {
  set status {}
  foreach inst [[ord::get_db_block] getInsts] {
    set current [$inst getPlacementStatus]
    if {$current eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set status $inst $current
    }
  }
  return $status
}

proc unlock_cells {status} {
  dict for {inst current} $status {
    $inst setPlacementStatus $current
  }
}

# a new cell, connected by pin and placed at the middle of the cells it connects to
proc add_cell {master_name name connections} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set xs {}
  set ys {}
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  return [odb::dbNet_create $block $name]
}

# a load serves the function unless it is a scan input, or a buffer or inverter whose
# loads are all scan inputs
proc functional_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 0
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 1
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [functional_load $load]} {
          return 1
        }
      }
    }
  }
  return 0
}

# the functional loads of a net move to another; returns the pins moved
proc move_loads {from to} {
  set moved {}
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal] && [functional_load $iterm]} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $to
  }
  return [lmap iterm $moved {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# gates left without loads go, and then those that fed only them; registers and blocks stay
proc sweep_dead {nets} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return $removed
}

# nets whose pins changed lose their wires, and are routed again
proc drop_wires {nets} {
  set dropped 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return $dropped
}

# metal-only ECOs on spare cells

# a spare's cluster, kind and flavor come from its name and master
proc spare_kind {inst} {
  if {![regexp {^spare_c\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    return ""
  }
  return $kind
}

proc spare_cluster {inst} {
  regexp {^(spare_c\d+)_} [$inst getName] -> cluster
  return $cluster
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the placed cells on the nets that a new gate will join, spares already taken included
proc anchors_of {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] ni {NONE UNPLACED} && [lsearch -exact $found $inst] < 0} {
        lappend found $inst
      }
    }
  }
  return $found
}

# the free spare of a kind nearest the middle of the cells it joins; flavor L or SL, or any
proc free_spare {kind anchors flavor} {
  global spares_taken
  set xs {}
  set ys {}
  foreach inst $anchors {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_c* $name] || [spare_kind $inst] ne $kind || [dict exists $spares_taken $name]} {
      continue
    }
    if {$flavor ne "any" && ![string match *_ASAP7_75t_$flavor [[$inst getMaster] getName]]} {
      continue
    }
    set distance [manhattan [inst_centre $inst] $middle]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kind $kind, flavor $flavor"
  }
  return $best
}

# A spare takes its pins off the cluster's low tie and onto the given nets, and loses its
# dont_touch; inputs not named stay on the tie. The nearest free spare of the kind is taken
# unless one is given.
proc use_spare {kind role flavor connections {spare ""}} {
  global spares_taken
  if {$spare eq ""} {
    set spare [free_spare $kind [anchors_of [dict values $connections]] $flavor]
  }
  $spare setDoNotTouch 0
  set ties {}
  foreach {pin net} $connections {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$spare getName] has no pin $pin"
    }
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      lappend ties $tie
      set held [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $held
    }
    $iterm connect $net
  }
  dict set spares_taken [$spare getName] [list $role $connections $ties]
  return $spare
}

# the cell of the logic that a spare joins: the nearest one reached over its nets, through
# other spares that the ECO takes, leaving out clock, scan enable and scan input pins
proc joined_cell {spare} {
  global spares_taken
  set seen [list $spare]
  set frontier [list $spare]
  set found {}
  while {[llength $frontier] && ![llength $found]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] in {SE SI} || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[string match spare_c*_low [$net getName]]} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {[lsearch -exact $seen $peer] >= 0 || [[$other getMTerm] getName] in {SE SI CLK}} {
            continue
          }
          lappend seen $peer
          if {[dict exists $spares_taken [$peer getName]]} {
            lappend next $peer
          } else {
            lappend found $peer
          }
        }
      }
    }
    set frontier $next
  }
  set nearest ""
  foreach inst $found {
    set distance [manhattan [inst_centre $inst] [inst_centre $spare]]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

# the record of the spares taken, one line each, with the nets that the ECO made
proc write_spare_record {file new_nets} {
  global spares_taken
  set out [open $file w]
  puts $out "spare\tcluster\tcell\trole\tconnections\tnew_nets\tjoins\tdistance_um"
  dict for {name record} $spares_taken {
    lassign $record role connections ties
    set inst [[ord::get_db_block] findInst $name]
    set pins {}
    set made {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      if {[lsearch -exact $new_nets $net] >= 0} {
        lappend made [$net getName]
      }
    }
    lassign [joined_cell $inst] nearest distance
    puts $out [join [list $name [spare_cluster $inst] [[$inst getMaster] getName] $role [join $pins ,] \
      [join [lsort -unique $made] ,] [$nearest getName] [format %.2f [microns $distance]]] \t]
  }
  close $out
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "eco: [$net getName] has no driver"
}

# Every net but the given ones becomes special, its wires kept as shapes, so that the router
# takes them as fixed and routes the given nets alone.
proc hold_other_nets {routed} {
  set names [lmap net $routed {$net getName}]
  set held 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [lsearch -exact $names [$net getName]] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  return $held
}
