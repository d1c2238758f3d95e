# mean clock arrival at the slice's registers from its clk pin, as the slice clock step
# measured it on the routed slice
proc slice_register_mean {corner} {
  global build_dir
  set in [open $build_dir/slice_clock/$corner.txt]
  set text [read $in]
  close $in
  if {![regexp {register_mean_ps ([-0-9.]+)} $text -> mean]} {
    error "no register mean in the slice clock report for $corner"
  }
  return $mean
}

# rising clk arrival at a pin, midway between early and late
proc clock_arrival_at {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# each slice's registers see the arrival at its clk pin plus their own mean; the offset is
# that sum less the mean arrival at the top's registers
proc report_slice_clocks {out} {
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    set inside [slice_register_mean $corner]
    set worst 0.0
    foreach slice [instances_of stu_slice] {
      set name [$slice getName]
      set arrival [clock_arrival_at $name/clk $corner]
      set offset [expr {$arrival + $inside - $mean}]
      puts $out [format "slice_clock_%s_%s_ps %.1f %.1f" $corner $name $arrival $offset]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    puts $out [format "slice_register_mean_%s_ps %.1f" $corner $inside]
    puts $out [format "slice_offset_%s_ps %.1f" $corner $worst]
  }
}
