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

# ROUTING LAYERS
set_routing_layers \
    -signal $min_routing_layer-$top_routing_layer \
    -clock $min_clock_layer-$top_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$top_routing_layer $routing_adjustment

# Placement keeps the common share on every layer, so that it still leaves room over the macros.
if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# GLOBAL ROUTE
file delete congestion_map.rpt
set start [clock seconds]
global_route -allow_congestion -verbose -congestion_report_file congestion_map.rpt
puts "ROUTE global route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
read_port_budgets
estimate_parasitics -global_routing
puts "ROUTE before repair"
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $placed_hold_margin
detailed_placement
check_placement

# The router leaves the marker category and the report only where edges stay over capacity,
# so those of the first route are removed first and cannot be counted for the last one.
file delete congestion_map.rpt
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -congestion_report_file congestion_map.rpt
if {![grt::have_routes]} {
    error "ROUTE no global routes after the incremental route"
}

# ANTENNAS
# The kit has no diode cell, so repairs go by jumpers alone.
set antennas [check_antennas -report_file antenna.rpt]
if {$antennas > 0} {
    repair_antennas "" -jumper_only
    set antennas [check_antennas -report_file antenna.rpt]
}
puts "ROUTE antenna violations $antennas"
estimate_parasitics -global_routing
read_port_budgets
estimate_parasitics -global_routing

# OVERFLOW
# Each gcell edge left over capacity is one marker in the database and one entry of the
# congestion map, and the two counts must agree.
set overflow 0
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    set overflow [$markers getMarkerCount]
}
set listed 0
if {[file exists congestion_map.rpt]} {
    set report [open congestion_map.rpt]
    set listed [llength [regexp -all -inline {(?n)^violation type:} [read $report]]]
    close $report
}
puts "ROUTE overflow markers $overflow"
if {$listed != $overflow} {
    error "ROUTE congestion_map.rpt lists $listed overflowed edges, the database $overflow"
}
set overflow_allowed 0
if {[info exists overflow_allowance]} {
    lassign $overflow_allowance overflow_allowed overflow_reason
    if {![string is integer -strict $overflow_allowed] || [string trim $overflow_reason] eq ""} {
        error "ROUTE overflow_allowance must give a count and a reason"
    }
    puts "ROUTE overflow allowance $overflow_allowed: $overflow_reason"
}

# REPORTS
source $::env(FLOW_DIR)/clock_figures.tcl
write_stage_report grt $repair_corners [concat [list "overflow $overflow" "antennas $antennas"] [clock_figures $repair_corners]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > timing_hold.rpt

save_stage grt
write_guides grt.guide

# The stage fails only after its reports and DEF are written, so that the overflow can be looked at.
if {$overflow > $overflow_allowed} {
    error "ROUTE $overflow gcell edges over capacity at the end of global route, $overflow_allowed allowed\
        (congestion_map.rpt)"
}
