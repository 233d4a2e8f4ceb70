source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)

# LIBRARIES
# The flat design holds the memories of both levels.
set partition_settings [interp create]
$partition_settings eval [list source $::env(FLOW_DIR)/$partition_master/settings.tcl]
set memories [lsort -unique [concat $clock_memories [$partition_settings eval set clock_memories]]]
set macro_masters [lsort -unique [concat $macro_masters [$partition_settings eval set macro_masters]]]
interp delete $partition_settings

define_corners $corner
foreach lib [corner_libs $corner] { read_liberty $lib }

# FLAT DESIGN
# The partition is linked from its routed netlist, never from its abstract.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $level

read_spef $::env(TOP_SPEF)
foreach instance $partition_instances {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# CONSTRAINTS
# Port delays count from the mean clock arrival of the flat design, so the SDC follows the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Inside an instance of the partition the router times related inputs of a gate as switching together, far more
# than in its timing of the partition alone, and sign-off's timer not at all. On release 1.2 that added 14 to
# 21 ps to SLVT full adders and AO33 gates of the recurrence, so inputs are timed one at a time here.
time_inputs_apart

set figures [open $::env(FIGURES) w]
proc figure {name value} {
    puts $::figures "$name $value"
}
figure corner $corner

# ANNOTATION
# Every driver that the timer lists without parasitics is written with its net and loads, for the check to
# split open outputs from wires missing in a SPEF. A load is a leaf input pin (a cell or a memory) or an output
# port of the top, followed across the partitions' boundaries. A SPEF from another netlist than the one linked
# leaves drivers partly annotated.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set lines [split $text "\n"]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers\.$}]
set second [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.$}]
if {$first < 0 || $second < $first} {
    error "no count of unannotated drivers in: [string range $text 0 200]"
}
regexp {\d+} [lindex $lines $first] unannotated
regexp {\d+} [lindex $lines $second] partial
set names [lrange $lines [expr {$first + 1}] [expr {$second - 1}]]
if {[llength $names] != $unannotated} {
    error "$unannotated unannotated drivers counted, [llength $names] listed"
}

set listing [open unannotated.tsv w]
puts $listing "driver\tmaster\tnet\tloads\tfirst_load"
foreach line $names {
    if {![regexp {^ (\S+)$} $line -> name]} {
        error "unparsed line among the unannotated drivers: '$line'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "unannotated driver $name is not in the netlist"
    }
    set master [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "-" : [get_full_name $net]}]
    set loads {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_load]} { lappend loads [get_full_name $other] }
    }
    $iterator finish
    set first_load [expr {[llength $loads] ? [lindex [lsort $loads] 0] : "-"}]
    puts $listing [join [list $name $master $net_name [llength $loads] $first_load] \t]
}
close $listing
figure unannotated_drivers $unannotated
figure partially_annotated_drivers $partial

# PATH GROUPS
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set quiet_ports [concat {scan_en test_mode} $clock_names]
set inputs [lmap port [all_inputs] { expr {[get_name $port] in $quiet_ports ? [continue] : $port} }]
foreach clock $clock_names {
    group_path -name inputs_$clock -from $inputs -to [get_clocks $clock]
    group_path -name outputs_$clock -from [get_clocks $clock] -to [all_outputs]
}
set groups [concat $clock_names [lmap clock $clock_names { string cat inputs_ $clock }] \
    [lmap clock $clock_names { string cat outputs_ $clock }]]
figure clocks [join $clock_names ,]
figure path_groups [join $groups ,]

# SLACK
# Every failing endpoint once, for the totals, and the worst path of each group.
foreach {side delay} {setup max hold min} {
    foreach group $groups {
        report_checks -path_delay $delay -path_group $group -format end -group_path_count 1 \
            -digits 3 > $side.$group.worst.rpt
        report_checks -path_delay $delay -path_group $group -format end -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0 -digits 3 > $side.$group.failing.rpt
    }
    with_output_to_variable text [list report_worst_slack -$delay -digits 3]
    figure ${side}_wns_ps [lindex $text end]
    with_output_to_variable text [list report_tns -$delay -digits 3]
    figure ${side}_tns_ps [lindex $text end]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > setup_paths.rpt

# ENDPOINTS FOR THE TOP'S ECO
# Every endpoint below the top's flat margins, with its worst slack, for the ECO stage to read.
if {[info exists ::env(ENDPOINTS)]} {
    set endpoints [open $::env(ENDPOINTS) w]
    puts $endpoints "endpoints below the flat margins"
    foreach {side delay margin} [list setup max $flat_setup_margin hold min $flat_hold_margin] {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $margin] {
            puts $endpoints [format "%s %s %.2f" $side [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
    close $endpoints
}
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > hold_paths.rpt

# CLOCK SINKS
# Arrivals are taken midway between early and late, which leaves out the derates.
source $::env(FLOW_DIR)/clock_figures.tcl

proc level_of {name} {
    foreach instance $::partition_instances {
        if {[string first $instance/ $name] == 0} { return $instance }
    }
    return top
}

# Port registers of each level, from its functional ports
set port_registers [dict create]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne "" && [level_of $name] eq "top"} { dict set port_registers $name 1 }
}
foreach instance $partition_instances {
    set block_inputs {}
    set block_outputs {}
    foreach pin [get_pins $instance/*] {
        if {[string range [get_full_name $pin] [string length $instance/] end] in $quiet_ports} continue
        if {[get_property $pin direction] eq "input"} { lappend block_inputs $pin } else { lappend block_outputs $pin }
    }
    foreach cell [concat [get_fanout -from $block_inputs -endpoints_only -only_cells] \
            [get_fanin -to $block_outputs -startpoints_only -only_cells]] {
        set name [get_full_name $cell]
        if {[level_of $name] eq $instance} { dict set port_registers $name 1 }
    }
}

foreach clock $clock_names {
    set flops {}
    set rams {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$pin instance]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {$master in $memories} {
            lappend rams [list $name [clock_arrival $pin $corner]]
            continue
        }
        # skip clock gates
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set drives_clock 1 }
        }
        if {$drives_clock} continue
        lappend flops [list $name [clock_arrival $pin $corner]]
    }
    if {![llength $flops]} { error "$clock reaches no register" }

    set times [lmap item [concat $flops $rams] { lindex $item 1 }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    figure insertion_${clock}_min_ps [format %.1f $low]
    figure insertion_${clock}_max_ps [format %.1f $high]
    figure insertion_${clock}_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    figure skew_${clock}_ps [format %.1f [expr {$high - $low}]]
    figure flops_${clock} [llength $flops]
    figure memories_${clock} [llength $rams]

    # Port registers against the mean of their own level
    foreach current [concat top $partition_instances] {
        set level_times {}
        set port_times {}
        foreach item $flops {
            lassign $item name time
            if {[level_of $name] ne $current} continue
            lappend level_times $time
            if {[dict exists $port_registers $name]} { lappend port_times $time }
        }
        if {![llength $level_times]} continue
        set mean [expr {[tcl::mathop::+ {*}$level_times] / [llength $level_times]}]
        set spread 0.0
        foreach time $port_times { set spread [expr {max($spread, abs($time - $mean))}] }
        figure mean_${clock}_${current}_ps [format %.1f $mean]
        figure port_registers_${clock}_${current} [llength $port_times]
        figure port_spread_${clock}_${current}_ps [format %.1f $spread]
    }
}

close $figures
