set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out_file $::env(OUT_FILE)
set work_dir [file rootname $out_file]
file mkdir $work_dir

# layer resistances
# sheet (ohm per square) and cut (ohm per cut) values of the sign-off configuration's IR analysis for ASAP7
set resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
proc set_resistances {table layers scale} {
  foreach layer $layers {
    [$::tech findLayer $layer] setResistance [expr {[dict get $table $layer] * $scale}]
  }
}
set_resistances $resistance [dict keys $resistance] 1.0

# instance powers
# the list and the database may escape bus brackets differently, so both sides are matched
# without backslashes
set power_file [open $::env(INSTANCE_POWER)]
set header [split [gets $power_file] \t]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
  error "$::env(INSTANCE_POWER): unexpected header '$header'"
}
set listed {}
while {[gets $power_file line] >= 0} {
  if {$line eq ""} { continue }
  lassign [split $line \t] name cell - - - watts
  if {![string is double -strict $watts]} { error "$::env(INSTANCE_POWER): no total_w for $name" }
  dict set listed [string map {\\ {}} $name] [list $cell $watts]
}
close $power_file

set slice_power $::env(SLICE_POWER_W)
set total_power 0.0
set unlisted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key [string map {\\ {}} $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $listed $key]} {
    lappend unlisted $name
    continue
  }
  lassign [dict get $listed $key] cell watts
  dict unset listed $key
  if {$cell ne $master} { error "$name is a $master in the database and a $cell in the power list" }
  if {$master eq "stu_slice"} { set watts $slice_power }
  set_pdnsim_inst_power -inst $name -power $watts
  set total_power [expr {$total_power + $watts}]
}
if {[llength $unlisted] > 0} {
  error "[llength $unlisted] instances have no power, e.g. [lrange $unlisted 0 4]"
}
if {[dict size $listed] > 0} {
  error "[dict size $listed] listed instances are not in the database, e.g. [lrange [dict keys $listed] 0 4]"
}
puts [format "instance power %.4f W" $total_power]

# supplies
set supply {VDD 0.7 VSS 0.0}
dict for {net volts} $supply {
  set_pdnsim_net_voltage -net $net -voltage $volts
}

# sources on the top straps
# with SNAP_SOURCES=1 each source is moved across to the centre line of the nearest M9 strap of
# its net and takes that strap's width as its size, for grids whose straps miss the bumps
set snap [expr {[info exists ::env(SNAP_SOURCES)] && $::env(SNAP_SOURCES)}]
proc top_straps {net} {
  set boxes {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      lappend boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                          [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  if {[llength $boxes] == 0} { error "$net has no M9 strap" }
  return $boxes
}

proc place_source {strap x y} {
  lassign $strap x_low y_low x_high y_high
  if {$y_high - $y_low >= $x_high - $x_low} {
    set x [expr {($x_low + $x_high) / 2.0}]
    set y [expr {min(max($y, $y_low), $y_high)}]
    return [list $x $y [expr {$x_high - $x_low}]]
  }
  set x [expr {min(max($x, $x_low), $x_high)}]
  set y [expr {($y_low + $y_high) / 2.0}]
  return [list $x $y [expr {$y_high - $y_low}]]
}

set nets [expr {[info exists ::env(NETS)] ? $::env(NETS) : [dict keys $supply]}]
foreach net $nets {
  set straps [top_straps $net]
  set volts [dict get $supply $net]
  set source_file $::env(${net}_SOURCES)
  set file [open $source_file]
  set lines [split [string trim [read $file]] \n]
  close $file
  set placed {}
  set largest_move 0.0
  foreach line $lines {
    set fields [lmap field [split $line ,] {string trim $field}]
    if {[llength $fields] != 4} { error "$source_file: '$line' is not x, y, size, volts" }
    lassign $fields x y size source_volts
    if {abs($source_volts - $volts) > 1e-6} { error "$source_file: $source_volts V at ($x, $y), not $volts V" }
    set nearest {}
    set nearest_distance Inf
    foreach strap $straps {
      lassign $strap x_low y_low x_high y_high
      set dx [expr {max($x_low - $x, 0.0, $x - $x_high)}]
      set dy [expr {max($y_low - $y, 0.0, $y - $y_high)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $nearest_distance} {
        set nearest $strap
        set nearest_distance $distance
      }
    }
    if {$snap} {
      lassign [place_source $nearest $x $y] new_x new_y size
      set largest_move [expr {max($largest_move, hypot($new_x - $x, $new_y - $y))}]
      set x $new_x
      set y $new_y
    } elseif {$nearest_distance > 0.0} {
      error "$source_file: $net source at ($x, $y) is on no M9 strap of $net"
    }
    lappend placed [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  if {[llength $placed] == 0} { error "$source_file: no sources" }
  set sources($net) $work_dir/$net.vsrc
  set file [open $sources($net) w]
  puts $file [join $placed \n]
  close $file
  puts [format "%s: %d sources, moved by at most %.3f um" $net [llength $placed] $largest_move]
}

# worst drop of a net from its voltage file
proc worst_drop {voltage_file supply_volts} {
  set file [open $voltage_file]
  gets $file
  set worst -1.0
  set count 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst - - x y volts
    incr count
    set drop [expr {abs($volts - $supply_volts)}]
    if {$drop > $worst} {
      set worst $drop
      set at [list $inst $x $y]
    }
  }
  close $file
  if {$count == 0} { error "$voltage_file has no voltages" }
  return [list $worst {*}$at]
}

# cases
# each named layer is made nearly ideal for its case and set back afterwards
set cases [expr {[info exists ::env(CASES)] ? $::env(CASES) : {as_drawn M9 M8 M7 V7_V8}}]
set rows [list [join {case net worst_drop_mv pct instance x y} \t]]
foreach case $cases {
  set layers [expr {$case eq "as_drawn" ? {} : [split $case _]}]
  foreach layer $layers {
    if {![dict exists $resistance $layer]} { error "case $case: $layer is not in the resistance table" }
  }
  set_resistances $resistance $layers 1e-3

  foreach net $nets {
    set voltage_file $work_dir/${case}_$net.csv
    file delete $voltage_file
    if {[catch {analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $voltage_file} message]} {
      error "case $case net $net: the analysis failed: $message"
    }
    lassign [worst_drop $voltage_file [dict get $supply $net]] drop inst x y
    set millivolts [format %.3f [expr {$drop * 1e3}]]
    set percent [format %.3f [expr {100.0 * $drop / [dict get $supply VDD]}]]
    puts "case $case net $net worst_drop_mv $millivolts pct $percent at $inst ($x, $y)"
    lappend rows [join [list $case $net $millivolts $percent $inst $x $y] \t]
  }

  set_resistances $resistance $layers 1.0
}

set file [open $out_file w]
puts $file [join $rows \n]
close $file
