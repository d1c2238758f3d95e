source $::env(FLOW_DIR)/stu_slice/setup.tcl
source $::env(FLOW_DIR)/route.tcl
