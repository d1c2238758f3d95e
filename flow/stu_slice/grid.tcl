source $::env(FLOW_DIR)/stu_slice/setup.tcl

open_stage 1_floorplan {slow}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, with the supply pins on M6 for the top to land on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the counter file draws 13 mA through a width that only one strap pair of the core grid
# crosses, which dropped 1.6% at its centre where the top feeds the slice, so it gets straps
# of its own four times as dense
define_pdn_grid -name counter_file -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid counter_file -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid counter_file -layers {M4 M5}
add_pdn_connect -grid counter_file -layers {M5 M6}

# the other macros' supply bars run on M4 under the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_grid
