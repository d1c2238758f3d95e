# cluster mix: kind, cell and count; gates take the cluster's flavor, flops and ties keep theirs
set spare_gates {
  inv   INVx1   2
  buf   BUFx2   1
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  ao22  AO22x1  3
  xor2  XOR2x1  1
  xnor2 XNOR2x1 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flop_count 2
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_rows 3

# coverage: every sample of the rows within reach of a cluster centre; the cluster's own
# extent and the sample pitch add under 3.5 um, which keeps every cell within 25 um
set spare_reach 20.0
set spare_sample_step 2.0

# cells of one cluster in placement order, each {kind index master}
proc spare_cells {flavor} {
  global spare_gates spare_flop spare_flop_count spare_tie_high spare_tie_low
  set cells [list [list tielo 0 $spare_tie_low] [list tiehi 0 $spare_tie_high]]
  foreach {kind stem count} $spare_gates {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $kind $i ${stem}_ASAP7_75t_$flavor]
    }
  }
  for {set i 0} {$i < $spare_flop_count} {incr i} {
    lappend cells [list dff $i $spare_flop]
  }
  return $cells
}

# cells packed left to right over the cluster's rows; returns the width and each cell's row
# and offset, in dbu
proc spare_packing {cells rows} {
  set db [ord::get_db]
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set total 0
  foreach cell $cells {
    incr total [[$db findMaster [lindex $cell 2]] getWidth]
  }
  set width [expr {($total / $rows / $site) * $site}]
  while 1 {
    set row 0
    set offset 0
    set slots {}
    foreach cell $cells {
      set cell_width [[$db findMaster [lindex $cell 2]] getWidth]
      if {$offset + $cell_width > $width} {
        incr row
        set offset 0
      }
      lappend slots [list $row $offset]
      incr offset $cell_width
    }
    if {$row < $rows} {
      return [list $width $slots]
    }
    incr width $site
  }
}

# rows by height, each {y orient {x0 x1 ...}}, and per row the spans already taken
proc spare_row_table {avoid_soft keepouts} {
  global spare_row_y spare_row_orient spare_row_spans spare_row_taken spare_row_height
  set block [ord::get_db_block]
  set by_y {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set spare_row_y [lsort -integer [dict keys $by_y]]
  set spare_row_height [expr {[lindex $spare_row_y 1] - [lindex $spare_row_y 0]}]
  if {[lindex $spare_row_y end] - [lindex $spare_row_y 0] != ([llength $spare_row_y] - 1) * $spare_row_height} {
    error "spares: the rows are not evenly spaced"
  }
  set spare_row_orient {}
  set spare_row_spans {}
  set spare_row_taken {}
  foreach y $spare_row_y {
    set segments [lsort -integer -index 0 [dict get $by_y $y]]
    lappend spare_row_orient [lindex $segments 0 2]
    lappend spare_row_spans [lmap segment $segments {lrange $segment 0 1}]
    lappend spare_row_taken {}
  }

  # placed cells, macros and blockages
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {$avoid_soft || ![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    spare_take [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

proc spare_take {x0 y0 x1 y1} {
  global spare_row_y spare_row_taken spare_row_height
  set bottom [lindex $spare_row_y 0]
  set first [expr {max(0, ($y0 - $bottom) / $spare_row_height)}]
  set last [expr {min([llength $spare_row_y] - 1, ($y1 - $bottom - 1) / $spare_row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    lset spare_row_taken $index [concat [lindex $spare_row_taken $index] [list [list $x0 $x1]]]
  }
}

# free spans of a run of rows from first, at least width long
proc spare_free_spans {first rows width} {
  global spare_row_y spare_row_spans spare_row_taken spare_row_height
  if {$first + $rows > [llength $spare_row_y]} {
    return {}
  }
  if {[lindex $spare_row_y [expr {$first + $rows - 1}]] - [lindex $spare_row_y $first] != ($rows - 1) * $spare_row_height} {
    return {}
  }
  set free [lindex $spare_row_spans $first]
  set taken {}
  for {set index $first} {$index < $first + $rows} {incr index} {
    set next {}
    foreach span $free {
      foreach other [lindex $spare_row_spans $index] {
        set x0 [expr {max([lindex $span 0], [lindex $other 0])}]
        set x1 [expr {min([lindex $span 1], [lindex $other 1])}]
        if {$x0 < $x1} {
          lappend next [list $x0 $x1]
        }
      }
    }
    set free $next
    lappend taken {*}[lindex $spare_row_taken $index]
  }
  foreach cut $taken {
    set next {}
    lassign $cut c0 c1
    foreach span $free {
      lassign $span x0 x1
      if {$c1 <= $x0 || $c0 >= $x1} {
        lappend next $span
        continue
      }
      if {$c0 > $x0} {
        lappend next [list $x0 $c0]
      }
      if {$c1 < $x1} {
        lappend next [list $c1 $x1]
      }
    }
    set free $next
  }
  return [lsearch -all -inline -not -exact [lmap span $free {expr {[lindex $span 1] - [lindex $span 0] >= $width ? $span : ""}}] ""]
}

# the free place for a cluster nearest to a point: {cost first x0}; the site pitch is left on
# either side, since each row snaps the cluster to its own sites
proc spare_nearest {x y rows width} {
  global spare_row_y spare_row_height
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set best {}
  set count [llength $spare_row_y]
  for {set first 0} {$first < $count} {incr first} {
    set centre_y [expr {[lindex $spare_row_y $first] + $rows * $spare_row_height / 2}]
    set dy [expr {abs($centre_y - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    foreach span [spare_free_spans $first $rows [expr {$width + 2 * $site}]] {
      lassign $span x0 x1
      set left [expr {min(max($x - $width / 2, $x0 + $site), $x1 - $site - $width)}]
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $first $left]
      }
    }
  }
  return $best
}

# sample points over the rows, every step along a row and every fourth row
proc spare_samples {step} {
  global spare_row_y spare_row_spans spare_row_height
  set samples {}
  set index 0
  foreach y $spare_row_y spans $spare_row_spans {
    if {$index % 4 == 0} {
      foreach span $spans {
        for {set x [lindex $span 0]} {$x < [lindex $span 1]} {incr x $step} {
          lappend samples [list $x [expr {$y + $spare_row_height / 2}]]
        }
      }
    }
    incr index
  }
  return $samples
}

proc spare_uncovered {samples centres reach} {
  set left {}
  foreach sample $samples {
    lassign $sample x y
    set covered 0
    foreach centre $centres {
      if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $sample
    }
  }
  return $left
}

# Clusters are placed greedily over samples of the rows. At the first uncovered sample, in rows
# from the south, places toward the north and east are tried, and the one that leaves the fewest
# uncovered samples in the band just above is kept, then the one that covers most; this fills
# channels and strips along their length. Clusters that others make redundant are then dropped.
# A cluster gets SLVT gates when its centre lies within slvt_reach of a named core edge or of a
# named macro. Soft blockages keep clusters out only where avoid_soft is set, and keepouts, boxes
# in microns, keep them out always; the cells there are still covered from outside.
proc insert_spares {slvt_edges slvt_macros slvt_reach avoid_soft keepouts record} {
  global spare_rows spare_reach spare_sample_step
  global spare_row_y spare_row_orient spare_row_spans spare_row_height
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set reach [dbu $spare_reach]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  spare_row_table $avoid_soft $keepouts
  lassign [spare_packing [spare_cells L] $spare_rows] width slots

  set places {}
  set centres {}
  set samples [spare_samples [dbu $spare_sample_step]]
  set uncovered [spare_uncovered $samples $centres $reach]
  set step [expr {$reach * 9 / 10}]
  set offsets {}
  for {set dy 0} {$dy <= 4} {incr dy} {
    for {set dx -2} {$dx <= 4} {incr dx} {
      if {abs($dx) + $dy <= 4} {
        lappend offsets [expr {$dx * $step / 4}] [expr {$dy * $step / 4}]
      }
    }
  }
  set front [dbu [expr {4 * $spare_sample_step}]]
  while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] sx sy
    set best {}
    foreach {dx dy} $offsets {
      set place [spare_nearest [expr {$sx + $dx}] [expr {$sy + $dy}] $spare_rows $width]
      if {$place eq ""} {
        continue
      }
      set centre [spare_centre $place $width]
      if {abs([lindex $centre 0] - $sx) + abs([lindex $centre 1] - $sy) > $reach} {
        continue
      }
      set left [spare_uncovered $uncovered [list $centre] $reach]
      set gain [expr {[llength $uncovered] - [llength $left]}]
      set behind 0
      foreach sample $left {
        if {[lindex $sample 1] <= $sy + $front} {
          incr behind
        }
      }
      if {$best eq "" || $behind < [lindex $best 0] || ($behind == [lindex $best 0] && $gain > [lindex $best 1])} {
        set best [list $behind $gain $place $centre]
      }
    }
    if {$best eq ""} {
      error "spares: no free rows for a cluster near [microns $sx] [microns $sy]"
    }
    lassign $best behind gain place centre
    spare_claim $place $width
    lappend places $place
    lappend centres $centre
    set uncovered [spare_uncovered $uncovered [list $centre] $reach]
  }

  # clusters whose every sample another cluster also covers go, latest first
  set counts {}
  foreach sample $samples {
    set covering 0
    foreach centre $centres {
      if {abs([lindex $centre 0] - [lindex $sample 0]) + abs([lindex $centre 1] - [lindex $sample 1]) <= $reach} {
        incr covering
      }
    }
    lappend counts $covering
  }
  for {set index [expr {[llength $centres] - 1}]} {$index >= 0} {incr index -1} {
    lassign [lindex $centres $index] cx cy
    set needed 0
    foreach sample $samples covering $counts {
      if {abs($cx - [lindex $sample 0]) + abs($cy - [lindex $sample 1]) <= $reach} {
        if {$covering < 2} {
          set needed 1
          break
        }
      }
    }
    if {!$needed} {
      set position 0
      foreach sample $samples {
        if {abs($cx - [lindex $sample 0]) + abs($cy - [lindex $sample 1]) <= $reach} {
          lset counts $position [expr {[lindex $counts $position] - 1}]
        }
        incr position
      }
      set places [lreplace $places $index $index]
      set centres [lreplace $centres $index $index]
    }
  }

  # the cells, fixed, with every input on the cluster's low tie
  set clock [port_net clk]
  set enable [port_net scan_en]
  set out [open $record w]
  puts $out "instance\tmaster\tx_um\ty_um\torient\tcluster\tflavor"
  set cluster 0
  foreach place $places {
    lassign $place cost first left
    set name [format spare_c%02d $cluster]

    # each row snaps the cluster to its own sites; the flavor goes by the centre of the cells
    set sites {}
    set box {}
    foreach cell [spare_cells L] slot $slots {
      lassign $slot row offset
      set row_index [expr {$first + $row}]
      set origin [lindex $spare_row_spans $row_index 0 0]
      set x [expr {$origin + (($left + $offset - $origin + $site - 1) / $site) * $site}]
      set y [lindex $spare_row_y $row_index]
      lappend sites [list $row_index $x]
      set right [expr {$x + [[$db findMaster [lindex $cell 2]] getWidth]}]
      set top [expr {$y + $spare_row_height}]
      if {$box eq ""} {
        set box [list $x $y $right $top]
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $right)}] [expr {max($y1, $top)}]]
    }
    lassign $box x0 y0 x1 y1
    set flavor [spare_flavor [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $slvt_edges $slvt_macros \
      [dbu $slvt_reach]]

    set low [odb::dbNet_create $block ${name}_low]
    foreach cell [spare_cells $flavor] site_of $sites {
      lassign $cell kind index master
      lassign $site_of row_index x
      set inst [odb::dbInst_create $block [$db findMaster $master] [expr {$kind in {tiehi tielo} ? "${name}_$kind" : "${name}_${kind}_$index"}]]
      $inst setOrient [lindex $spare_row_orient $row_index]
      $inst setLocation $x [lindex $spare_row_y $row_index]
      $inst setPlacementStatus FIRM
      switch $kind {
        tielo {
          [$inst findITerm L] connect $low
          $inst setDoNotTouch 1
        }
        tiehi {
          $inst setDoNotTouch 1
        }
        dff {
          [$inst findITerm D] connect $low
          [$inst findITerm CLK] connect $clock
          [$inst findITerm SE] connect $enable
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
          $inst setDoNotTouch 1
        }
      }
      puts $out [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" [$inst getName] $master [microns $x] \
        [microns [lindex $spare_row_y $row_index]] [$inst getOrient] $name $flavor]
    }
    $low setDoNotTouch 1
    incr cluster
  }
  close $out
  puts "spares: $cluster clusters, [llength [spare_cells L]] cells each, [microns $width] um over $spare_rows rows"
}

proc spare_centre {place width} {
  global spare_row_y spare_rows spare_row_height
  lassign $place cost first left
  return [list [expr {$left + $width / 2}] [expr {[lindex $spare_row_y $first] + $spare_rows * $spare_row_height / 2}]]
}

proc spare_claim {place width} {
  global spare_row_y spare_rows spare_row_height
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  lassign $place cost first left
  set y0 [lindex $spare_row_y $first]
  spare_take [expr {$left - $site}] $y0 [expr {$left + $width + $site}] [expr {$y0 + $spare_rows * $spare_row_height}]
}

proc spare_flavor {centre edges macros reach} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $centre x y
  foreach edge $edges {
    set gap [dict get [list south [expr {$y - [$core yMin]}] north [expr {[$core yMax] - $y}] \
      west [expr {$x - [$core xMin]}] east [expr {[$core xMax] - $x}]] $edge]
    if {$gap <= $reach} {
      return SL
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    if {$dx + $dy <= $reach} {
      return SL
    }
  }
  return L
}
