# Run xg1: the path timed on the router's extraction with coupling capacitance kept, written to a SPEF and
# read back (GAP_CORNERS = FF).
source $::env(FLOW_DIR)/common.tcl
set corners $::env(GAP_CORNERS)
open_stage_corners $corners
read_constraints
read_port_budgets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef plain.spef
read_spef plain.spef
foreach corner $corners {
    puts "GAP corner $corner"
    report_checks -path_delay min -corner $corner -to [get_cells -hierarchical *u_access*write_data*80*] -format full_clock_expanded -fields {slew cap} -digits 2
}
