source $::env(FLOW_DIR)/common.tcl
set mode $::env(CENSUS_MODE)
set corners $::env(CENSUS_CORNERS)
set out $::env(CENSUS_OUT)
open_stage_corners $corners

# TIMING OF THE MODE
# read_port_budgets frees the test controls for repair, so the mode's SDC is read once more after it,
# which puts back its case analysis and its hold exceptions on the reset pins.
set ::clock_tree_built 1
read_constraints
extract_for_timing $platform/rcx_patterns.rules
read_port_budgets
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_for_timing $platform/rcx_patterns.rules
set_thread_count $::env(THREADS)

# PIN KINDS
set memories [expr {[info exists clock_memories] ? $clock_memories : {}}]
set blocks [expr {[info exists partition_master] ? [list $partition_master] : {}}]

proc cell_kind {cell} {
    set master [get_property $cell ref_name]
    if {$master in $::memories} { return memory }
    if {$master in $::blocks} { return block }
    set library_cell [get_lib_cells -of_objects $cell]
    if {$library_cell eq ""} { error "cell [get_full_name $cell] ($master) has no Liberty view" }
    if {[get_property $library_cell is_sequential]} { return register }
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} { return buffer }
    return logic
}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    cell_kind [$pin instance]
}

proc pin_name {pin} {
    get_full_name $pin
}

proc other_pins {pin want} {
    set found {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other eq $pin} continue
        if {[$other is_hierarchical]} continue
        if {$want eq "load" && [$other is_load]} { lappend found $other }
        if {$want eq "driver" && [$other is_driver]} { lappend found $other }
    }
    $iterator finish
    return $found
}

proc cell_pin {cell direction} {
    set pins [get_pins -of_objects $cell -filter "direction == $direction"]
    if {[llength $pins] != 1} {
        error "[get_full_name $cell] has [llength $pins] $direction pins"
    }
    return $pins
}

# Forward through buffers and inverters to the first pins that are no buffer's
proc sinks_of {cell} {
    set found {}
    set queue [list [cell_pin $cell output]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set loads [other_pins $pin load]
        if {![llength $loads]} {
            error "CENSUS FAIL: cannot follow [get_full_name $cell]: [pin_name $pin] drives no load"
        }
        foreach load $loads {
            set kind [pin_kind $load]
            if {$kind eq "buffer"} {
                set next [$load instance]
                if {[dict exists $seen [get_full_name $next]]} continue
                dict set seen [get_full_name $next] 1
                lappend queue [cell_pin $next output]
            } else {
                lappend found "[pin_name $load]:$kind"
            }
        }
    }
    return [lsort -unique $found]
}

# Backward through buffers and inverters to the first driver that is no buffer
proc source_of {cell} {
    set pin [cell_pin $cell input]
    while 1 {
        set drivers [other_pins $pin driver]
        if {[llength $drivers] != 1} {
            error "CENSUS FAIL: cannot follow [get_full_name $cell]: [pin_name $pin] has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        set kind [pin_kind $driver]
        if {$kind ne "buffer"} { return "[pin_name $driver]:$kind" }
        set pin [cell_pin [$driver instance] input]
    }
}

# HOLD CELLS
set hold_cells {}
set delay_cells {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[string match hold* $name]} {
        lappend hold_cells $cell
    } elseif {[string match HB*xp67_* [get_property $cell ref_name]]} {
        lappend delay_cells $cell
    }
}
if {![llength $hold_cells]} { error "CENSUS FAIL: no hold cells in $::env(PREVIOUS_DB)" }
puts "CENSUS $level $mode: [llength $hold_cells] hold cells, [llength $delay_cells] other delay cells"

proc cell_area {cell} {
    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# TOPOLOGY
set stream [open $out/topology.$mode.tsv w]
puts $stream "# hold cells"
puts $stream "cell\tmaster\tarea_um2\tsource\tsinks"
foreach cell $hold_cells {
    puts $stream [join [list [get_full_name $cell] [get_property $cell ref_name] [format %.5f [cell_area $cell]] \
        [source_of $cell] [join [sinks_of $cell] ,]] \t]
}
puts $stream "# delay cells"
puts $stream "cell\tmaster\tarea_um2\tsource\tsinks"
foreach cell $delay_cells {
    set source [source_of $cell]
    set sinks [sinks_of $cell]
    puts $stream [join [list [get_full_name $cell] [get_property $cell ref_name] [format %.5f [cell_area $cell]] \
        $source [join $sinks ,]] \t]
}
puts $stream "# end"
close $stream

# PATHS THROUGH EACH HOLD CELL
# The worst hold path through the cell's output at each corner. The launch clock arrival follows from the
# path's skew term, which counts launch less capture less reconvergence credit less uncertainty; a port's
# launch is its data arrival, as its input delay is zero and refers to a register's clock arrival.
proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

proc path_figures {cell corner} {
    set through [cell_pin $cell output]
    set ends [find_timing_paths -through $through -path_delay min -scene $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    set path [$end path]
    set start [[$path start_path] pin]
    set capture [$end target_clk_arrival]
    set credit [$end check_crpr]
    set uncertainty [expr {[$end data_required_time] - $capture - $credit - [$end margin]}]
    if {[$start is_top_level_port]} {
        set launch [[$path start_path] arrival]
    } else {
        set launch [expr {[$end clk_skew] + $capture + $credit + $uncertainty}]
    }

    # hold cells on the path and what they add; points carry their arrivals in ps
    set delay 0.0
    set count 0
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![$pin is_top_level_port] && [$pin is_driver]} {
            if {[string match hold* [get_full_name [$pin instance]]]} {
                set delay [expr {$delay + $arrival - $previous}]
                incr count
            }
        }
        set previous $arrival
    }
    set endpoint [get_property $end endpoint]
    list [ps [$end slack]] "[pin_name $start]:[pin_kind $start]" "[pin_name $endpoint]:[pin_kind $endpoint]" [$end path_group_name] \
        [ps $launch] [ps $capture] [ps $credit] [ps $uncertainty] [ps [$end margin]] [format %.3f $delay] $count
}

proc write_paths {file} {
    set stream [open $file w]
    puts $stream [join {cell corner slack start endpoint group launch capture crpr uncertainty library_hold hold_delay hold_cells} \t]
    foreach cell $::hold_cells {
        foreach corner $::corners {
            set figures [path_figures $cell $corner]
            if {![llength $figures]} { set figures [lrepeat 11 -] }
            puts $stream [join [concat [list [get_full_name $cell] $corner] $figures] \t]
        }
    }
    puts $stream "# end"
    close $stream
}

set start_time [clock seconds]
write_paths $out/paths.$mode.derated.tsv
puts "CENSUS $level $mode: derated paths [expr {[clock seconds] - $start_time}] s"

# The same paths without on-chip variation, for the share that the derates take
unset_timing_derate
set start_time [clock seconds]
write_paths $out/paths.$mode.nominal.tsv
puts "CENSUS $level $mode: nominal paths [expr {[clock seconds] - $start_time}] s"
