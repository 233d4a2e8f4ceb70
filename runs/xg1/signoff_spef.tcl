# Run xg1: the same path timed in a session of the router on the SPEF that sign-off extracted from the same
# layout (SO_SPEF = the sign-off run's parasitics/FF.spef).
source $::env(FLOW_DIR)/common.tcl
set corners $::env(GAP_CORNERS)
open_stage_corners $corners
read_constraints
read_port_budgets
read_spef $::env(SO_SPEF)
foreach corner $corners {
    puts "GAP corner $corner"
    report_checks -path_delay min -corner $corner -to [get_cells -hierarchical *u_access*write_data*80*] -format full_clock_expanded -fields {slew cap} -digits 2
}
