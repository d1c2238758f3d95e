# opens, dead ends and rings in the routed metal of an ECO; returns the count
proc wiring_faults {} {
  return [check_wiring -verbose]
}
