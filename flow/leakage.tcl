source $::env(FLOW_DIR)/common.tcl
open_stage_corners $repair_corners

set ::clock_tree_built 1
read_constraints
free_test_controls
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

# SETUP MARGIN
# The ECO margin, plus the gap between this level alone and flat timing of both levels. The partition's worst
# flat endpoints (the recurrence's phase_step[23] in u_part2, the seed registers of the far partition) read
# 5.4 ps below the partition alone in runs so14 and f6. On release 1.2's layouts flat timing read the top's
# endpoints up to 20.4 ps below the top alone (beam_data[71], and the seed generator's registers behind
# the partitions' outputs), 5.0 ps at those within 25 ps of the clock, and the whole gap is kept.
set flat_gaps {bf_partition 5.4 whitby_bf 20.4}
set leakage_setup_margin [expr {$eco_setup_margin + [dict get $flat_gaps $level]}]

# EXTRACTED TIMING
extract_for_timing $platform/rcx_patterns.rules
read_port_budgets
extract_for_timing $platform/rcx_patterns.rules

# Leakage of the standard cells, the memories left out
proc leakage_mw {corner} {
    with_output_to_variable text {report_power -corner $corner -digits 4}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> total]
            || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> macros]} {
        error "no leakage in the power report at $corner"
    }
    expr {1e3 * ($total - $macros)}
}

proc vt_counts {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr counts $flavour }
    }
    return $counts
}

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set counts_before [vt_counts]
set leakage_before [lmap corner $repair_corners { leakage_mw $corner }]

# TARGETS
# Every path through a changed cell keeps the margin. An endpoint already under a target is held at its
# slack, never made worse.
set setup_target [expr {min($leakage_setup_margin, $setup_before)}]
set hold_target [expr {min($eco_hold_margin, $hold_before)}]

proc through_slack {pins} {
    set slack 1e30
    foreach pin $pins {
        if {[get_property $pin direction] eq "output"} {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
    }
    return $slack
}

# Output pins that drive the inputs of a cell, whose loads change with its master
proc driver_pins {pins} {
    set drivers {}
    foreach pin $pins {
        if {[get_property $pin direction] ne "input"} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            lappend drivers $driver
        }
    }
    return $drivers
}

# CANDIDATES
# SLVT cells that are free to change: no dont_touch, no pin on a clock net, and an LVT twin of the same
# footprint. Each is tried in order of its slack, largest first.
set db [ord::get_db]
set candidates {}
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base] || [$master isFiller]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    set pins [get_pins -of_objects [get_cells [$inst getName]]]
    foreach pin $pins {
        if {[sta::is_clock $pin]} { set clocked 1 }
    }
    if {[$inst isDoNotTouch] || $clocked || $twin eq "NULL"
            || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        incr held
        continue
    }
    lappend candidates [list $inst $twin [through_slack $pins] $pins]
}
set candidates [lsort -real -decreasing -index 2 $candidates]

# SWAPS
# Same footprint and pins, so the routes stand. A swap is taken back if a path through the cell or its
# drivers falls under the margin, or either corner's worst setup or hold slack under its target.
set start [clock seconds]
set swapped 0
set reverted 0
set skipped 0
foreach candidate $candidates {
    lassign $candidate inst twin - pins
    if {[through_slack $pins] < $leakage_setup_margin} {
        incr skipped
        continue
    }
    set drivers [driver_pins $pins]
    set floor [expr {min($leakage_setup_margin, [through_slack $drivers])}]
    set master [$inst getMaster]
    $inst swapMaster $twin
    if {[through_slack $pins] < $leakage_setup_margin || [through_slack $drivers] < $floor
            || [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_target
            || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target} {
        $inst swapMaster $master
        incr reverted
    } else {
        incr swapped
    }
}
puts "LEAKAGE swaps [expr {[clock seconds] - $start}] s"

# CHECKS
check_placement
set violations [count_route_violations leakage_drc.rpt]
if {$violations > 0} {
    error "$violations router violations after the swaps, see leakage_drc.rpt"
}
save_stage leakage

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set counts_after [vt_counts]
set leakage_after [lmap corner $repair_corners { leakage_mw $corner }]

# REPORT
set report [open leakage_swaps.rpt w]
puts $report [format "margin setup %.1f ps" $leakage_setup_margin]
puts $report [format "targets setup %.1f ps, hold %.1f ps" $setup_target $hold_target]
puts $report [format "candidates %d, held %d, under the target %d, swapped %d, taken back %d" \
    [llength $candidates] $held $skipped $swapped $reverted]
foreach {label counts setup hold leakage} [list before $counts_before $setup_before $hold_before $leakage_before \
        after $counts_after $setup_after $hold_after $leakage_after] {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts $report [format "%s setup %.1f ps, hold %.1f ps, SLVT %d of %d (%.1f%%), LVT %d, RVT %d" $label $setup $hold \
        [dict get $counts SL] $total [expr {100.0 * [dict get $counts SL] / $total}] [dict get $counts L] [dict get $counts R]]
    foreach corner $repair_corners mw $leakage {
        puts $report [format "%s cell leakage %s %.4f mW" $label $corner $mw]
    }
}
close $report
puts [format "LEAKAGE %d of %d SLVT cells to LVT, setup %.1f ps, hold %.1f ps, cell leakage %s mW before, %s after" \
    $swapped [dict get $counts_before SL] $setup_after $hold_after \
    [join [lmap corner $repair_corners mw $leakage_before { format "%s %.4f" $corner $mw }] ", "] \
    [join [lmap corner $repair_corners mw $leakage_after { format "%s %.4f" $corner $mw }] ", "]]

source $::env(FLOW_DIR)/clock_figures.tcl
write_stage_report leakage $repair_corners [concat [list "slvt_before [dict get $counts_before SL]" \
    "slvt_after [dict get $counts_after SL]" "cells_swapped $swapped" "drc $violations"] [clock_figures $repair_corners]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > timing_hold.rpt
