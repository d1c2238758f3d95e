# settings of laypnr's own, which the database keeps for the later stages; laypnr buffers
# the nets into and over hardened blocks against crosstalk, which no limit of the project
# asks for, and on the top that put two buffers on each 10 um hop between a near and a
# far slice and spent the hop's share of the slice budgets
proc router_settings {} {
  set_signoff_parts -noise_cures 0
}

# setup and hold repair on extracted wires after detailed routing, which routes and
# extracts again what it changes and undoes rounds that lose
proc repair_routed {hold_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# extraction for timing after the routed database is saved
proc extract_routed {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
