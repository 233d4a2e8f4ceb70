# Run gx1: every hold end of the top within 15 ps of failing, timed in a session of the router at FF on the
# router's own extraction and then on sign-off's SPEF (SO_SPEF), one line an end. Environment as for a flow
# stage of the top.
source $::env(FLOW_DIR)/common.tcl
open_stage_corners {FF}
read_constraints
set_propagated_clock [all_clocks]
extract_for_timing $platform/rcx_patterns.rules
read_port_budgets
extract_for_timing $platform/rcx_patterns.rules
set flow [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 4000 -endpoint_path_count 1 -slack_max 15] {
    dict set flow [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
read_spef $::env(SO_SPEF)
read_port_budgets
set out [open gap.txt w]
foreach path [find_timing_paths -path_delay min -group_path_count 4000 -endpoint_path_count 1 -slack_max 15] {
    set end [get_full_name [get_property $path endpoint]]
    set so [get_property $path slack]
    set fl [expr {[dict exists $flow $end] ? [dict get $flow $end] : "NA"}]
    puts $out "$end [get_full_name [get_property $path startpoint]] $fl $so"
}
close $out
