source $::env(FLOW_DIR)/common.tcl
open_stage SS
read_constraints
free_test_controls
set_thread_count $::env(THREADS)

# ROUTING LAYERS
set_routing_layers \
    -signal $min_routing_layer-$top_routing_layer \
    -clock $min_clock_layer-$top_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$top_routing_layer $routing_adjustment

# GLOBAL PLACEMENT
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density
puts "PLACE global placement [expr {[clock seconds] - $start}] s"

# The hold-buffer bands cover the endcaps at the row ends, which check_placement would fault, so they
# bound global placement only and are removed before legalisation.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# SPARE CELLS
source $::env(FLOW_DIR)/spares.tcl

# REPAIR AND LEGALISATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Spares and the revision's ties stay where they were legalised, so that a metal change can reach them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || [string match *u_revision* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
source $::env(FLOW_DIR)/spare_check.tcl
estimate_parasitics -placement

# REPORTS
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
lassign [core_box] x0 y0 x1 y1
set utilization [expr {100 * $cell_area / (($x1 - $x0) * ($y1 - $y0))}]
set report [open place.rpt w]
puts $report "corner SS, ideal clocks, placement parasitics"
puts $report [format "wns_ps %.1f" $wns]
puts $report [format "tns_ps %.1f" $tns]
puts $report [format "utilization_pct %.1f" $utilization]
close $report
puts [format "PLACE SS setup wns %.1f ps, tns %.1f ps, utilization %.1f%%" $wns $tns $utilization]
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > timing_setup.rpt
report_checks -path_delay min -group_path_count 5 > timing_hold.rpt
report_design_area > area.rpt

save_stage place
write_verilog place.v

# CONGESTION
# A route for the estimate only; the saved database carries no routes.
set start [clock seconds]
global_route -allow_congestion -verbose -congestion_report_file congestion_map.rpt
puts "PLACE global route [expr {[clock seconds] - $start}] s"
