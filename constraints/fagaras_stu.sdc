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

# clk and reg_clk
set core_period [dict get {1125 888.9 1250 800.0} $grade]
set clock_period $core_period
set register_clock_period 5000.0
if {$constraint_mode eq "shift"} {
  set clock_period 10000.0
  set register_clock_period 10000.0
}
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name reg_clk -period $register_clock_period [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock slew, kept at a characterized point of the register tables
set_max_transition -clock_path 80 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the template tables have a typical view only, so they carry twice the derate
set memory_cells [get_lib_cells */fakeram_256x64]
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports {reg_ack reg_rdata*}]

set outside [at_mean_arrival clk]

# ingress link from the parser
set ingress_inputs [get_ports {ingress_valid ingress_data*}]
set_input_delay {*}$outside -max 355 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 355 [get_ports ingress_ready]
set_output_delay {*}$outside -min 0 [get_ports ingress_ready]

# egress links to the queue manager
set egress_inputs [get_ports {egress_a_ready egress_b_ready}]
set egress_outputs [get_ports {egress_a_valid egress_a_data* egress_b_valid egress_b_data*}]
set_input_delay {*}$outside -max 400 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 400 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# register port on reg_clk
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_outside -max 2500 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2500 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# register port crossings
if {$constraint_mode ne "shift"} {
  # request, busy and acknowledge cross through two-flop synchronizers and address, data and result are held while
  # they cross, so each path between the clocks is bounded to one clk period with no hold check
  set_max_delay -ignore_clock_latency $clock_period -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency $clock_period -from [get_clocks clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}

# resets
# rst_n and reg_rst_n assert asynchronously and are released through synchronizers, so only their wire delay is bounded
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# scan, budgeted like the register port
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 2500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 2500 $test_outputs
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
  # chain 0 starts in the reg_clk segment, so the same reason bounds scan_in at the shift period there too
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*] -to [get_clocks reg_clk]
}

if {$constraint_mode eq "shift"} {
  # While shifting, every scan flop takes its scan input, so a functional path from the register port's reg_clk
  # registers into the clk registers captures nothing. The chain itself crosses through the lockup latch.
  set_false_path -hold -from [get_clocks reg_clk] -to [get_pins u_config_master.*/D]
}

if {$constraint_mode eq "flow"} {
  # the flow leaves the test inputs free so that shift paths get hold repair, and they change only at the shift clock
  set_multicycle_path -setup 11 -from $test_inputs
  set_multicycle_path -hold 10 -from $test_inputs
  # the test inputs also reach the reg_clk registers, where the clk crossing bound above would apply to them
  set_max_delay 5000 -from $test_inputs -to [get_clocks reg_clk]
}
