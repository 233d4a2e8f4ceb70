source $::env(FLOW_DIR)/common.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/spare_check.tcl
