proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# the tree builder would put the macros on a tree of their own, clocked well before the
# registers, so their pins leave the clock net while it is built
proc detach_macro_clocks {} {
  set detached {}
  foreach iterm [macro_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend detached $iterm
    $iterm disconnect
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

# last nets of the tree, which drive registers and no buffer and reach the port through
# buffers alone; clock gates count as neither
proc ungated_leaf_nets {port} {
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm $port] getNet]]
  set leaves {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend frontier [[[$iterm getInst] findITerm Y] getNet]
        incr buffers
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers && !$buffers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a leaf net hung with a macro's long wire clocked it up to 100 ps off the registers, so
# each macro clock pin gets a buffer of its own beside it, fed like the leaf buffer that
# stands nearest; a pin of 25 fF gave 85 ps of slew at the slow corner on the BUFx4 of a
# leaf, over the tree's limit, so the buffer is the one that the level names for macros;
# the added loads took a BUFx4 above the leaves to 92 ps, so the buffer that drives a macro
# buffer's feed becomes the root buffer's size
proc hang_macro_clocks {detached port master feed_master} {
  set block [ord::get_db_block]
  set leaf_buffers {}
  foreach net [ungated_leaf_nets $port] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaf_buffers [$iterm getInst]
      }
    }
  }
  if {![llength $leaf_buffers]} {
    error "clock: no leaf of the $port tree to hang the macros on"
  }

  set index 0
  foreach iterm $detached {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [pin_centre $iterm] x y
    set best ""
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $buffer $distance]
      }
    }
    set sibling [lindex $best 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    set feed [[$sibling findITerm A] getNet]
    [$buffer findITerm A] connect $feed
    foreach driver [$feed getITerms] {
      set driver_inst [$driver getInst]
      if {[$driver isOutputSignal] && [string match BUF* [[$driver_inst getMaster] getName]]
          && [[$driver_inst getMaster] getName] ne $feed_master} {
        puts "clock: [$driver_inst getName] from [[$driver_inst getMaster] getName] to $feed_master"
        $driver_inst swapMaster [[ord::get_db] findMaster $feed_master]
      }
    }
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on a buffer beside it, fed like %s %.1f um away" $name \
      [$sibling getName] [microns [lindex $best 1]]]
    incr index
  }
}

# the registers' tree, with the detached pins hung on its leaves
proc build_clock_tree {detached} {
  global clock_buffers clock_root_buffer clock_max_skew macro_clock_buffer clock_tree_layer hold_margin
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
  hang_macro_clocks $detached clk $macro_clock_buffer $clock_root_buffer

  # port budgets count from the mean arrival at the registers, which the tree has now set
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer $clock_tree_layer
  estimate_parasitics -placement

  # setup and hold at both corners
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  estimate_parasitics -placement
}

# registers that start or end a path at a port, less the scan ports, whose budgets are
# for the shift clock
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set found [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set found [get_full_name [get_cells -of_objects $pin]] 1
  }
  return [dict keys $found]
}

proc block_masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [[$inst getMaster] getName]
    }
  }
  return [lsort -unique $names]
}

# clock arrival at the registers and the macros, and the port registers' spread about the
# mean, by corner, from the same latencies that the port budgets use; the mean counts the
# macros too, as the budgets do
proc report_clock_spread {out} {
  set ports [port_registers]
  set blocks [block_masters]
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    set registers {}
    set macros {}
    set worst 0.0
    set worst_pin ""
    dict for {pin latency} $pins {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in $blocks} {
        lappend macros $latency
        continue
      }
      lappend registers $latency
      if {[get_full_name $cell] in $ports && abs($latency - $mean) > $worst} {
        set worst [expr {abs($latency - $mean)}]
        set worst_pin [get_full_name $pin]
      }
    }
    puts $out [format "latency_mean_%s_ps %.1f" $corner $mean]
    puts $out [format "register_latency_%s_ps %.1f %.1f" $corner \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    puts $out [format "register_skew_%s_ps %.1f" $corner \
      [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    if {[llength $macros]} {
      puts $out [format "macro_latency_%s_ps %.1f %.1f" $corner \
        [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    puts $out [format "port_spread_%s_ps %.1f" $corner $worst]
    puts $out "port_spread_${corner}_pin $worst_pin"
  }
  puts $out "port_registers [llength $ports]"
}
