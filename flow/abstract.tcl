source $::env(FLOW_DIR)/common.tcl
set view $::env(VIEW)

# LAYOUT VIEW
if {$view eq "LEF"} {
    read_db $::env(PREVIOUS_DB)
    write_abstract_lef -bloat_occupied_layers $level.lef
    exit
}

# TIMING VIEW
# The SDC leaves out the port drivers under timing_views, because a view would carry them into every arc.
# The routed partition is timed with its tree and extracted wires, so every arc holds the clock's insertion delay.
set ::timing_views 1
set ::clock_tree_built 1
open_stage $view
read_constraints
set_propagated_clock [all_clocks]
extract_for_timing $platform/rcx_patterns.rules
write_timing_model -library_name ${level}_$view ${level}_$view.lib
