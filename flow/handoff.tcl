source $::env(FLOW_DIR)/common.tcl
set step $::env(HANDOFF_STEP)

# LAYOUT VIEW
# The abstract blocks every layer in use, and is then cut back to the chip's terms: full obstructions
# through M7, the M8 straps as drawn, and nothing on M9 but the supply pins.
if {$step eq "lef"} {
    read_db $::env(PREVIOUS_DB)
    write_abstract_lef -bloat_occupied_layers $level.full.lef

    set straps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                lappend straps [format "     RECT  %s %s %s %s ;" [microns [$box xMin]] [microns [$box yMin]] \
                    [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
    if {![llength $straps]} { error "no M8 straps in $::env(PREVIOUS_DB)" }

    set source [open $level.full.lef]
    set lines [split [read $source] "\n"]
    close $source
    set output [open $level.lef w]
    set in_obstruction 0
    set skip 0
    set replaced {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
        if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
        if {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            set skip [expr {$layer in {M8 M9}}]
            if {$skip} { lappend replaced $layer }
            if {$layer eq "M8"} {
                puts $output $line
                puts $output [join $straps "\n"]
            }
            if {$skip} continue
        }
        if {$in_obstruction && $skip} continue
        puts $output $line
    }
    close $output
    if {[lsort $replaced] ne {M8 M9}} { error "the abstract has no full obstruction on M8 and M9 to replace: $replaced" }
    file delete $level.full.lef
    puts "HANDOFF lef: [llength $straps] M8 strap obstructions"
    exit
}

# PARASITICS
# The platform's rules hold a single model, so each level has one SPEF for every corner.
if {$step eq "spef"} {
    read_db $::env(PREVIOUS_DB)
    extract_for_timing $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
    exit
}

# TIMING SESSION OF THE TOP
# The routed top with the partitions' own Liberty views, one corner and one mode, as sign-off times it.
set corner $::env(CORNER)
set ::clock_tree_built 1
read_db $::env(PREVIOUS_DB)
read_libs $corner
extract_for_timing $platform/rcx_patterns.rules

# TIMING VIEW
# Written from the SDC without port drivers, since a view would carry them into every arc.
if {$step eq "liberty"} {
    set ::timing_views 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name [file rootname $::env(LIBERTY)] $::env(LIBERTY)

    set file [open $::env(LIBERTY)]
    set text [read $file]
    close $file
    if {[regsub {comment : "";} $text "comment : \"$::env(ESTIMATE)\";" text] != 1} {
        error "no empty comment in the header of $::env(LIBERTY)"
    }
    set file [open $::env(LIBERTY) w]
    puts -nonewline $file $text
    close $file
    exit
}

# CLOCK ARRIVAL AT THE PORT REGISTERS
# The budgets count from the register that at_mean_arrival picks. Its late and early arrivals of the
# rising edge become numbers in the hand-off SDC, which then needs no helper and no clock tree.
if {$step eq "arrivals"} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set figures [open $::env(ARRIVALS) w]
    puts $figures "corner $corner"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set reference [at_mean_arrival $name]
        if {[llength $reference] != 4} { error "at_mean_arrival $name gave no reference pin: $reference" }
        set pin [lindex $reference 3]
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising arrival of $name at [get_full_name $pin] in: $text"
        }
        puts $figures "reference_$name [get_full_name $pin]"
        puts $figures "late_$name $late"
        puts $figures "early_$name $early"
        puts $figures "mean_$name [format %.3f [mean_clock_arrival $name]]"
    }
    close $figures
    exit
}

error "unknown HANDOFF_STEP $step"
