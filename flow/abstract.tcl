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
set ::timing_views 1
open_stage $view
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${level}_$view ${level}_$view.lib
