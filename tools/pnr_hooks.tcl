# ROUTER COMMANDS BEYOND OPENROAD
# The layout scripts call these names. Another place-and-route tool needs its own version of this file.

proc set_repair_effort {effort} {
    set_effort $effort
}

proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Repair on extracted wires, then routing and extraction again, for as many rounds as pay.
# With hold_ends "missed", hold padding goes only to ends below the hold margin. By default the repair
# also pads ends that already meet it, keeping slack in hand.
proc repair_extracted_timing {setup_margin hold_margin extraction {hold_ends all}} {
    set options [list -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction]
    if {$hold_ends eq "missed"} {
        lappend options -hold_args {-hold_missed_only}
    } elseif {$hold_ends ne "all"} {
        error "repair_extracted_timing: hold_ends is all or missed, not $hold_ends"
    }
    repair_routed_timing {*}$options
}

# Mends the router's remaining markers and returns their count
proc finish_detailed_route {} {
    finish_route
}

# Extraction with the kit's rules, kept for the timer as well as for SPEF
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Inputs of a gate that carry one signal are timed one at a time, as sign-off's timer does
proc time_inputs_apart {} {
    set_joint_inputs 0
}

# Clock tree from one buffer cell, with the skew bounded, since the tree builder otherwise trades skew for slack
proc build_clock_tree {buffer max_skew} {
    clock_tree_synthesis -root_buf $buffer -buf_list $buffer -max_skew $max_skew
}

# Counts the violations of the routed design against the rules, routing nothing, and writes them to report
proc count_route_violations {report} {
    detailed_route -check_only -output_drc $report -verbose 0
    set count 0
    if {[file exists $report]} {
        set stream [open $report]
        set text [read $stream]
        close $stream
        set count [regexp -all -line {^\s*violation type:} $text]
        if {$count == 0 && [string trim $text] ne ""} {
            error "$report: violations in a form that this proc does not count"
        }
    }
    return $count
}
