source /opt/signoff/sdc.tcl

# mode: func and shift under sign-off, otherwise the layout flow's own view
set constraint_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set constraint_mode $::env(SIGNOFF_MODE)
}

# speed grade, 1125 or 1250 MHz
set grade 1125
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
}

# clk
set clock_period [dict get {1125 888.9 1250 800.0} $grade]
if {$constraint_mode eq "shift"} {
  set clock_period 10000.0
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock slew, kept at a characterized point of the register tables
set_max_transition -clock_path 80 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they carry twice the derate
set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# test inputs
if {$constraint_mode eq "shift"} {
  # shift holds both test inputs high
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$constraint_mode eq "func"} {
  # functional operation holds both test inputs low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# south edge: header, own and passed copies, configuration
set south_inputs [get_ports {hdr_valid* hdr_data* copy_credit pass_credit cfg_valid* cfg_write cfg_addr* cfg_wdata*}]
set south_outputs [get_ports {hdr_credit* copy_valid copy_link copy_da_* copy_data* pass_valid pass_link pass_da_* pass_data* cfg_ack cfg_rdata*}]
set south_budget [dict get {1125 590 1250 485} $grade]
set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# north edge: feedthroughs to and from the slice beyond
set north_inputs [get_ports {north_hdr_credit north_copy_valid north_copy_link north_copy_da_* north_copy_data* north_cfg_ack north_cfg_rdata*}]
set north_outputs [get_ports {north_hdr_valid north_hdr_data* north_copy_credit north_cfg_valid north_cfg_write north_cfg_addr* north_cfg_wdata*}]
set north_budget [dict get {1125 300 1250 315} $grade]
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# reset from the top's distribution register
set reset_budget [dict get {1125 500 1250 400} $grade]
set_input_delay {*}$outside -max $reset_budget [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# scan, budgeted at half the shift period
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 5000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 5000 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

if {$constraint_mode ne "shift"} {
  # chain data reaches scan_out only while shifting at 100 MHz, so it gets eleven clk cycles
  set_multicycle_path -setup 11 -to $test_outputs
  set_multicycle_path -hold 10 -to $test_outputs
}

if {$constraint_mode eq "func"} {
  # scan_in reaches only the scan data pins, which capture only while scan_en is high, and scan_en is held low here.
  # Equivalence with scan_en at 0 proves that no output depends on scan_in, so it gets the shift mode's eleven cycles.
  set_multicycle_path -setup 11 -from [get_ports scan_in*]
  set_multicycle_path -hold 10 -from [get_ports scan_in*]
}

if {$constraint_mode eq "flow"} {
  # the flow leaves the test inputs free so that shift paths get hold repair, and they change only at the shift clock
  set_multicycle_path -setup 11 -from $test_inputs
  set_multicycle_path -hold 10 -from $test_inputs
}
