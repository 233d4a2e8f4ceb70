source $::env(FLOW_DIR)/common.tcl
open_stage_corners $repair_corners
set ::clock_tree_built 1
read_constraints
free_test_controls
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
if {[info exists repair_effort]} {
    set_repair_effort $repair_effort
}

# DETAILED ROUTE
set_routing_layers \
    -signal $min_routing_layer-$top_routing_layer \
    -clock $min_clock_layer-$top_routing_layer
set start [clock seconds]
detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $top_routing_layer \
    -output_drc drt_violations.rpt \
    -verbose 1
puts "ROUTE detailed route [expr {[clock seconds] - $start}] s"

# REPAIR ON EXTRACTED WIRES
extract_for_timing $platform/rcx_patterns.rules
read_port_budgets
extract_for_timing $platform/rcx_patterns.rules
puts "ROUTE before repair"
report_worst_slack -max
report_worst_slack -min
set start [clock seconds]
use_hold_cells
repair_extracted_timing $setup_margin $hold_margin [list -ext_model_file $platform/rcx_patterns.rules] $extracted_hold_ends
use_plain_buffers
puts "ROUTE repair on extracted wires [expr {[clock seconds] - $start}] s"
set violations [finish_detailed_route]
puts "ROUTE router violations $violations"

# FILL
filler_placement $fill_cells
global_connect
check_placement

# EXTRACTION AND REPORTS
# The database is saved before extraction, which drops the router's patches.
save_stage drt
write_verilog drt.v
extract_for_timing $platform/rcx_patterns.rules
read_port_budgets
extract_for_timing $platform/rcx_patterns.rules
source $::env(FLOW_DIR)/clock_figures.tcl
write_stage_report drt $repair_corners [concat [list "drc $violations"] [clock_figures $repair_corners]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > timing_hold.rpt
