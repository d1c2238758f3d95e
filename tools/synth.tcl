lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]

set_thread_count $::env(THREADS)

# slow corner, low threshold first
set cell_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $cell_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}

# macros last, since the first library sets the units
foreach macro $::env(MACROS) {
  read_liberty $cell_dir/$macro.lib
}
foreach view $::env(SYNTH_BLOCK_VIEWS) {
  read_liberty $view
}

# every flop must have a scan twin; the asynchronous flop stays for the reset synchronizers
set_dont_use {*/DFFHQx4_ASAP7_75t_* */DFFLQx4_ASAP7_75t_*}

# keep every register of the RTL, and in its own polarity, so that the netlist pairs with it
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# port budgets count from the mean clock arrival at the registers, which the tree's latency does not move
set_clock_latency 0 [all_clocks]

# instantiated clock gates stay, also those that are always open
set clock_gates [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
