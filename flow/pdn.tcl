source $::env(FLOW_DIR)/common.tcl
open_stage SS

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/$level/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
