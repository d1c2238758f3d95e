source $::env(FLOW_DIR)/fagaras_stu/setup.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/fagaras_stu/reports.tcl
source $::env(FLOW_DIR)/final.tcl
