# Run xg1: the top's worst sign-off hold path timed in a session of the router, on its own extraction
# (GAP_CORNERS = FF, or SS FF for two corners loaded). Environment as for a flow stage of the top.
source $::env(FLOW_DIR)/common.tcl
set corners $::env(GAP_CORNERS)
open_stage_corners $corners
read_constraints
extract_for_timing $platform/rcx_patterns.rules
read_port_budgets
extract_for_timing $platform/rcx_patterns.rules
foreach corner $corners {
    puts "GAP corner $corner"
    report_checks -path_delay min -corner $corner -to [get_cells -hierarchical *u_access*write_data*80*] -format full_clock_expanded -fields {slew cap} -digits 2
}
