proc edge_tracks {edge layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {south north}} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc pin_location {edge along} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    south { return [list $along [microns [$die yMin]]] }
    north { return [list $along [microns [$die yMax]]] }
    west { return [list [microns [$die xMin]] $along] }
    east { return [list [microns [$die xMax]] $along] }
  }
}

proc pin_size {edge layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [microns [$layer getWidth]]
  set depth [expr {8 * $width}]
  if {$edge in {south north}} {
    return [list $width $depth]
  }
  return [list $depth $width]
}

# spread the pins in order over the span, one track each, never sharing a track
proc place_edge_pins {edge layer_name pins first last} {
  set tracks [edge_tracks $edge $layer_name]
  set step [expr {($last - $first) / [llength $pins]}]
  set size [pin_size $edge $layer_name]
  set index 0
  set used -1
  foreach pin $pins {
    set target [dbu [expr {$first + ($index + 0.5) * $step}]]
    set track [lsearch -bisect -integer $tracks $target]
    if {$track < 0} {
      set track 0
    }
    set next [expr {$track + 1}]
    if {$next < [llength $tracks] &&
        abs([lindex $tracks $next] - $target) < abs([lindex $tracks $track] - $target)} {
      incr track
    }
    if {$track <= $used} {
      set track [expr {$used + 1}]
    }
    if {$track >= [llength $tracks]} {
      error "edge $edge has no track left on $layer_name for $pin"
    }
    set along [microns [lindex $tracks $track]]
    place_pin -pin_name $pin -layer $layer_name -location [pin_location $edge $along] \
      -pin_size $size -force_to_die_boundary
    set used $track
    incr index
  }
}

# a north pin lies at the x of the south pin that the slice beyond uses in its place
proc place_opposite_pins {pairs} {
  set block [ord::get_db_block]
  foreach pair $pairs {
    lassign $pair pin partner
    set bpin [lindex [[$block findBTerm $partner] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer_name [[$box getTechLayer] getName]
    set along [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $pin -layer $layer_name -location [pin_location north $along] \
      -pin_size [pin_size north $layer_name] -force_to_die_boundary
  }
}
