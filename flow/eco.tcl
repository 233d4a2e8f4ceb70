source $::env(FLOW_DIR)/common.tcl
open_stage_corners $repair_corners

# The routed database passes through unchanged unless a repair follows. It is saved before
# extraction, which drops the router's patches.
save_stage eco

set ::clock_tree_built 1
read_constraints
free_test_controls
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
if {[info exists repair_effort]} {
    set_repair_effort $repair_effort
}
set_routing_layers \
    -signal $min_routing_layer-$top_routing_layer \
    -clock $min_clock_layer-$top_routing_layer

# EXTRACTED TIMING
extract_for_timing $platform/rcx_patterns.rules
read_port_budgets
extract_for_timing $platform/rcx_patterns.rules

set report [open eco_targets.rpt w]
puts $report "margins setup $eco_setup_margin ps, hold $eco_hold_margin ps"
set setup_target $eco_setup_margin
set hold_target $eco_hold_margin

# FLAT TIMING OF BOTH LEVELS
# Each endpoint of this level that flat timing reads below its margin raises the target by the
# difference between its slack here and its flat slack, so that repair here lifts it in flat timing too.
# Endpoints inside a partition cannot be mended at this level: they are counted and left to flat timing's own check.
proc partition_of {name} {
    foreach instance $::partition_instances {
        if {[string first $instance/ $name] == 0} { return $instance }
    }
    return ""
}

set partition_misses 0
if {[info exists ::env(FLAT_ENDPOINTS)]} {
    puts $report "flat margins setup $flat_setup_margin ps, hold $flat_hold_margin ps"
    foreach file $::env(FLAT_ENDPOINTS) {
        set stream [open $file]
        set lines [split [string trim [read $stream]] "\n"]
        close $stream
        if {[lindex $lines 0] ne "endpoints below the flat margins"} {
            error "$file: not a list of flat endpoints"
        }
        foreach line [lrange $lines 1 end] {
            if {[llength $line] != 3 || [lindex $line 0] ni {setup hold}} {
                error "$file: unparsed line '$line'"
            }
            lassign $line side name flat_slack
            if {[partition_of $name] ne ""} {
                puts $report "flat $side $name $flat_slack ps, inside a partition"
                incr partition_misses
                continue
            }
            set endpoint [get_pins -quiet $name]
            if {$endpoint eq ""} {
                set endpoint [get_ports -quiet $name]
            }
            if {$endpoint eq ""} {
                error "$file: endpoint $name is not in this level"
            }
            if {$side eq "setup"} {
                set own [get_property $endpoint slack_max]
                set target [expr {$own + $flat_setup_margin - $flat_slack}]
                set setup_target [expr {max($setup_target, $target)}]
            } else {
                set own [get_property $endpoint slack_min]
                set target [expr {$own + $flat_hold_margin - $flat_slack}]
                set hold_target [expr {max($hold_target, $target)}]
            }
            puts $report [format "flat %s %s %.1f ps, here %.1f ps, target %.1f ps" $side $name $flat_slack $own $target]
        }
    }
}

# WHAT IS BELOW THE TARGETS
proc limit_violations {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
lassign [limit_violations] slews capacitances fanouts
puts $report [format "targets setup %.1f ps, hold %.1f ps" $setup_target $hold_target]
puts $report [format "before setup %.1f ps, hold %.1f ps, slew %d, capacitance %d, fanout %d" \
    $setup_before $hold_before $slews $capacitances $fanouts]
set repair [expr {$setup_before < $setup_target || $hold_before < $hold_target || $slews + $capacitances + $fanouts > 0}]

# REPAIR
# Routing after each round touches only the nets whose pins changed or moved.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}
set violations 0
if {$repair} {
    set start [clock seconds]
    remove_fillers
    use_hold_cells
    repair_extracted_timing $setup_target $hold_target [list -ext_model_file $platform/rcx_patterns.rules] $extracted_hold_ends
    use_plain_buffers
    set violations [finish_detailed_route]
    filler_placement $fill_cells
    global_connect
    check_placement
    save_stage eco
    puts "ECO repair [expr {[clock seconds] - $start}] s"
    extract_for_timing $platform/rcx_patterns.rules
    read_port_budgets
    extract_for_timing $platform/rcx_patterns.rules
}

# CHANGES
set added 0
set resized 0
set kept [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne $master} {
        incr resized
    }
    dict set kept $name 1
}
set removed 0
foreach name [dict keys $masters] {
    if {![dict exists $kept $name]} { incr removed }
}

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
lassign [limit_violations] slews capacitances fanouts
if {$repair} {
    puts $report [format "after setup %.1f ps, hold %.1f ps, slew %d, capacitance %d, fanout %d" \
        $setup_after $hold_after $slews $capacitances $fanouts]
    puts $report "cells added $added, resized $resized, removed $removed, router violations $violations"
} else {
    puts $report "nothing to repair: the routed database passes through unchanged"
}
close $report
puts "ECO [expr {$repair ? "repaired: $added cells added, $resized resized, $removed removed" : "nothing to repair"}]"

source $::env(FLOW_DIR)/clock_figures.tcl
write_stage_report eco $repair_corners [concat [list "repaired $repair" "cells_added $added" "cells_resized $resized" \
    "cells_removed $removed" "drc $violations" "flat_partition_misses $partition_misses"] [clock_figures $repair_corners]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > timing_hold.rpt
