source $::env(FLOW_DIR)/common.tcl
open_stage_corners $repair_corners

save_stage final
write_verilog final.v

# SPARE CELLS
set ::env(SPARE_PLACED) [file normalize ../place/spares.tsv]
source $::env(FLOW_DIR)/spare_check.tcl

# REPORTS
# Timed afresh in this session, from the saved routes, as sign-off will read them.
read_constraints
extract_for_timing $platform/rcx_patterns.rules
read_port_budgets
extract_for_timing $platform/rcx_patterns.rules
source $::env(FLOW_DIR)/clock_figures.tcl
write_stage_report final $repair_corners [clock_figures $repair_corners]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > timing_hold.rpt
