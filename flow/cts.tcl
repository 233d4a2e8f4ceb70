source $::env(FLOW_DIR)/common.tcl
open_stage_corners $repair_corners
read_constraints
free_test_controls
set_thread_count $::env(THREADS)
if {[info exists repair_effort]} {
    set_repair_effort $repair_effort
}
set_routing_layers \
    -signal $min_routing_layer-$top_routing_layer \
    -clock $min_clock_layer-$top_routing_layer

# The platform prices clock wires at about 51 ohm/um, where the tree will be routed on M5 at about 19.
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every switching port gets a buffer of its own at the pin, after stitching has wired the scan ports.
buffer_ports -inputs -outputs
detailed_placement

# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own, balanced apart from the registers.
# Their clock pins are taken off before the tree and hung on a register leaf near each afterwards.
set memory_pins {}
foreach master $clock_memories {
    foreach inst [instances_of $master] {
        set iterm [$inst findITerm $clock_memory_pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] has no clock"
        }
        lappend memory_pins [list $iterm $net]
        $iterm disconnect
    }
}
puts "CTS [llength $memory_pins] memory clock pins taken off the tree"

# CLOCK TREE
build_clock_tree $clock_buffer $clock_max_skew

# Buffered nets below a net of the tree that clock registers directly
proc register_leaves {net} {
    set leaves {}
    set queue [list $net]
    set visited [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $visited $current]} continue
        dict set visited $current 1
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                if {$current ni $leaves} {
                    lappend leaves $current
                }
            }
        }
    }
    return $leaves
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One memory a leaf: two table clock pins (25 fF each) on one leaf took its slew to 98 ps at TT (run so11).
set memory_leaves [dict create]
set memory_twins 0
set block [ord::get_db_block]
foreach pair $memory_pins {
    lassign $pair iterm net
    lassign [iterm_centre $iterm] px py
    set best ""
    set best_distance 0
    foreach leaf [register_leaves $net] {
        if {[dict exists $memory_leaves [$leaf getName]]} continue
        set driver ""
        foreach candidate [$leaf getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} continue
        lassign [iterm_centre $driver] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_driver $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best $net
    }
    dict set memory_leaves [$best getName] 1
    # A memory's clock pin on a leaf of 51 registers took its slew to 63 ps at TT, and on one of 43 to 60.6 ps
    # (trial placements at 666.667 ps). Beside a leaf of more than memory_leaf_sinks_max sinks, the memory gets
    # a leaf buffer of its own, a twin of that leaf's driver on the same parent net, at the registers' depth.
    set sinks [llength [lsearch -all -not -exact [lmap candidate [$best getITerms] { $candidate getIoType }] OUTPUT]]
    if {$best ne $net && $sinks > $memory_leaf_sinks_max} {
        set driver_inst [$best_driver getInst]
        set parent [[$driver_inst findITerm A] getNet]
        set name [format "clkmem_%d" [incr memory_twins]]
        set twin [odb::dbInst_create $block [$driver_inst getMaster] $name]
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect $parent
        [$twin findITerm Y] connect $twin_net
        $twin setLocation [expr {int(($px + [lindex [iterm_centre $best_driver] 0]) / 2)}] \
            [expr {int(($py + [lindex [iterm_centre $best_driver] 1]) / 2)}]
        $twin setPlacementStatus PLACED
        $iterm connect $twin_net
        puts [format "CTS %s on %s, a twin of %s (%d sinks) on %s" [[$iterm getInst] getName] [$twin_net getName] \
            [$driver_inst getName] $sinks [$parent getName]]
    } else {
        $iterm connect $best
        puts [format "CTS %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] [microns $best_distance]]
    }
}
if {$memory_twins} {
    global_connect
    detailed_placement
}

# ESTIMATES AFTER THE TREE
# The rules are read again, so that the clock wires too are estimated as extraction will find them.
use_extraction_rules $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_figures.tcl

# CLOCK BALANCE
# Clocks that exchange data are brought to one mean arrival at their registers. The tree builder
# balances each clock alone, so the earlier one gets a chain of buffers at its root.
proc mean_register_arrival {clock corner} {
    set times {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match SDF* [get_name [[$pin instance] cell]]]} {
            lappend times [clock_arrival $pin $corner]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

if {[info exists balanced_clocks] && [llength $balanced_clocks] > 1} {
    set corner [lindex $repair_corners 0]
    set means [lmap clock $balanced_clocks { mean_register_arrival $clock $corner }]
    set target [tcl::mathfunc::max {*}$means]
    foreach clock $balanced_clocks mean $means {
        set added 0
        while {$target - $mean > $balance_tolerance && $added < $balance_buffers_max} {
            set root [get_nets -of_objects [get_ports $clock]]
            insert_buffer -buffer_cell $clock_buffer -net $root \
                -buffer_name ${clock}_balance -net_name ${clock}_balance
            estimate_parasitics -placement
            set mean [mean_register_arrival $clock $corner]
            incr added
        }
        puts [format "CTS %s: %d balance buffers, mean arrival %.1f ps at %s, target %.1f ps" \
            $clock $added $mean $corner $target]
    }
    detailed_placement
    estimate_parasitics -placement
}

# SCAN CHAINS BY CLOCK LEAF
# The chains are stitched again now that each register's leaf is known, so that most shift paths see no skew.
source $::env(FLOW_DIR)/scan_restitch.tcl

# PORT BUDGETS AFTER THE TREE
read_port_budgets
estimate_parasitics -placement
report_clock_latency > clock_latency_before.rpt
puts "CTS before repair"
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $placed_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
read_port_budgets
estimate_parasitics -placement

# REPORTS
report_clock_latency > clock_latency.rpt
report_clock_skew > clock_skew.rpt
write_stage_report cts $repair_corners [clock_figures $repair_corners]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > timing_hold.rpt

save_stage cts
write_verilog cts.v
