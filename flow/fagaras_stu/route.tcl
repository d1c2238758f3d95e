source $::env(FLOW_DIR)/fagaras_stu/setup.tcl
source $::env(FLOW_DIR)/route.tcl
