source $::env(FLOW_DIR)/stu_slice/setup.tcl
source $::env(FLOW_DIR)/final.tcl
