set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(PNR_HOOKS_FILE)

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }]

# Liberty per corner: cells first, because the first file read sets the time unit.
proc corner_libs {corner} {
    global platform macro_masters
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    foreach master $macro_masters {
        if {[file exists $platform/lib/NLDM/$master.lib]} {
            lappend files $platform/lib/NLDM/$master.lib
        }
    }
    return $files
}

proc read_lefs {} {
    global tech_lef cell_lefs platform macro_masters
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters {
        if {[file exists $platform/lef/$master.lef]} {
            read_lef $platform/lef/$master.lef
        }
    }
    if {[info exists ::env(BLOCK_LEFS)]} {
        foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
    }
}

proc read_libs {corner} {
    foreach lib [corner_libs $corner] { read_liberty $lib }
    if {[info exists ::env(BLOCK_LIBS_$corner)]} {
        foreach lib $::env(BLOCK_LIBS_$corner) { read_liberty $lib }
    }
}

# TIMING SET-UP
proc read_constraints {} {
    global platform
    read_sdc $::env(SDC)
    source $platform/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops supply analysis (PSM-0021).
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Read last, since any later set_layer_rc or set_wire_rc takes the estimates back from the rules.
    use_extraction_rules $platform/rcx_patterns.rules
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
}

# STAGE DATABASES
proc open_stage {corner} {
    read_db $::env(PREVIOUS_DB)
    read_libs $corner
}

proc save_stage {name} {
    write_db $name.odb
    write_def $name.def
}

# Options of add_pdn_stripe from a settings dict
proc strap_options {settings} {
    concat {*}[lmap {key value} $settings { list -$key $value }]
}

# QUERIES
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare -nocase [$a getName] [$b getName]
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
}

proc die_box {} {
    set die [[ord::get_db_block] getDieArea]
    list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]
}

# Both repair corners in one session, each with its own Liberty
proc open_stage_corners {corners} {
    read_db $::env(PREVIOUS_DB)
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
        if {[info exists ::env(BLOCK_LIBS_$corner)]} {
            foreach lib $::env(BLOCK_LIBS_$corner) { read_liberty -corner $corner $lib }
        }
    }
}

# STAGE FIGURES
proc cell_figures {} {
    set area 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr count
    }
    list $area $count
}

proc write_stage_report {name corners {extra {}}} {
    lassign [cell_figures] cell_area cells
    set fixed 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            set fixed [expr {$fixed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    lassign [core_box] x0 y0 x1 y1
    set utilization [expr {100 * ($cell_area + $fixed) / (($x1 - $x0) * ($y1 - $y0))}]
    set report [open $name.rpt w]
    puts $report "corners $corners, propagated clocks"
    foreach corner $corners {
        puts $report [format "wns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
        puts $report [format "hold_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts $report [format "wns_ps %.1f" $wns]
    puts $report [format "tns_ps %.1f" $tns]
    puts $report [format "hold_ps %.1f" $hold]
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    puts $report [format "cells %d" $cells]
    puts $report [format "utilization_pct %.1f" $utilization]
    foreach line $extra { puts $report $line }
    close $report
    puts [format "%s setup wns %.1f ps, tns %.1f ps, hold %.1f ps, %d cells, %.1f um2, utilization %.1f%%" \
        [string toupper $name] $wns $tns $hold $cells $cell_area $utilization]
}

# Port delays count from the mean clock arrival, which the SDC reads from the parasitics at hand,
# so it is read again after each change of parasitics. Its loads then need the parasitics again.
proc read_port_budgets {} {
    global flow_hold_uncertainty
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    free_test_controls
    set_propagated_clock [all_clocks]
    # A pair of clocks whose hold the flow's extraction reads above sign-off's takes more hold uncertainty in the
    # flow alone, so that repair pads its paths by the gap; sign-off reads the SDC's own figure.
    if {[info exists flow_hold_uncertainty]} {
        foreach {from to value} $flow_hold_uncertainty {
            set_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to] $value
        }
    }
}

# The flow leaves the test controls free, so that repair buffers their nets and later steps see shift paths.
# Sign-off holds them by case analysis in each mode. The reset pins have no hold check in the functional
# mode, but scan shift times them as data into the synchronisers' first stages and, through the test bypass,
# into the scan flops' data inputs (sign-off read -3.2 ps at FF on one such end of the top, run gx1), so the
# flow checks hold on both.
proc free_test_controls {} {
    global synchroniser_inputs synchroniser_bypass_pins
    unset_case_analysis [get_ports {scan_en test_mode}]
    if {[llength $synchroniser_inputs]} {
        unset_path_exceptions -hold -from [get_ports $synchroniser_inputs]
        # The bypass passes a reset pin on only with test_mode high, which the functional clock never times, so
        # those paths leave setup repair too. Left in, they took the top's repair 75 ps short at 666.667 ps.
        set_false_path -setup -from [get_ports $synchroniser_inputs] -through [get_pins $synchroniser_bypass_pins]
    }
}

# HOLD REPAIR
# Hold padding is built from the kit's delay cells. A BUFx2 gives 13 ps at FF against 34 ps for an
# HB4xp67 of 1.4 times its area, so the small plain buffers are barred while hold is repaired. The delay
# cells stay barred for every other repair, which took them for slew buffers on long wires (run int5).
proc use_hold_cells {} {
    global small_buffers hold_cells
    unset_dont_use $hold_cells
    set_dont_use [get_lib_cells $small_buffers]
}

proc use_plain_buffers {} {
    global small_buffers hold_cells
    unset_dont_use [get_lib_cells $small_buffers]
    set_dont_use $hold_cells
}

proc repair_hold {margin} {
    use_hold_cells
    repair_timing -hold -hold_margin $margin
    use_plain_buffers
}
