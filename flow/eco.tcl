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
