source $::env(FLOW_DIR)/common.tcl
set reading $::env(READING)
set mode $::env(MODE)
set corner $::env(CORNER)
set supply_nets {VDD VSS}

set figures [open $::env(FIGURES) w]
proc figure {name value} {
    puts $::figures "$name $value"
    flush $::figures
}
figure reading $reading
figure mode $mode
figure corner $corner

# SUBSYSTEM AS ONE MACRO
# A wrapper holds whitby_bf with every port wired to a wrapper port of the same name, as a chip would place it.
if {$reading eq "macro"} {
    read_lef $tech_lef
    read_lef $::env(HANDOFF_LEF)
    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_liberty $::env(HANDOFF_LIBERTY)
    read_verilog $::env(WRAPPER)
    link_design $::env(WRAPPER_TOP)

    # Ports of the netlist against the views
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} { error "the LEF has no macro $level" }
    set instance [get_cells -filter "ref_name == $level" *]
    if {[llength $instance] != 1} { error "the wrapper holds [llength $instance] instances of $level" }
    set missing 0
    set ports [get_ports *]
    foreach port $ports {
        set name [get_name $port]
        if {[$master findMTerm $name] eq "NULL"} {
            puts "port $name has no pin in the LEF"
            incr missing
        }
        if {[llength [get_lib_pins -quiet $level/$name]] != 1} {
            puts "port $name has no pin in the Liberty view"
            incr missing
        }
    }
    figure ports [llength $ports]
    figure ports_missing $missing
    if {$missing} { error "$missing ports of the netlist are missing from the views" }

    # Pin edges and layers, as the integration notes give them
    set width [$master getWidth]
    set height [$master getHeight]
    set misplaced 0
    foreach {side patterns} $pin_sides {
        set layer [expr {$side in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set matched 0
            foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
            if {!$matched} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set on_edge [switch $side {
                        north { expr {[$box yMax] == $height} }
                        south { expr {[$box yMin] == 0} }
                        west { expr {[$box xMin] == 0} }
                        east { expr {[$box xMax] == $width} }
                    }]
                    if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
                        puts "pin $name is not on the $side edge on $layer"
                        incr misplaced
                    }
                }
            }
        }
    }
    figure pins_misplaced $misplaced

    # Supply pins and obstructions
    foreach supply $supply_nets {
        set mterm [$master findMTerm $supply]
        set layers {}
        if {$mterm ne "NULL"} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
            }
        }
        figure supply_pins_${supply}_$supply_pin_layer [llength [lsearch -all $layers $supply_pin_layer]]
    }
    set blocked {}
    foreach box [$master getObstructions] {
        dict lappend blocked [[$box getTechLayer] getName] [expr {[$box getDX] == $width && [$box getDY] == $height}]
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        set boxes [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}]
        figure obstructions_$layer [llength $boxes]
        figure obstructions_whole_$layer [llength [lsearch -all $boxes 1]]
    }
    if {$misplaced} { error "$misplaced pin shapes are off their edge or layer" }

    read_sdc $::env(SDC)
    read_sdc $::env(VIEW_DERATES)
    set_propagated_clock [all_clocks]
}

# BOTH NETLISTS FLAT
# The partition is linked from its routed netlist, and its SPEF is read into each instance. The flat
# design is read once with the hand-off SDC and once with the project's, as flat timing reads it.
if {$reading in {flat flat_project}} {
    set partition_settings [interp create]
    $partition_settings eval [list source $::env(FLOW_DIR)/$partition_master/settings.tcl]
    set macro_masters [lsort -unique [concat $macro_masters [$partition_settings eval set macro_masters]]]
    interp delete $partition_settings

    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier $level
    read_spef $::env(TOP_SPEF)
    foreach instance $partition_instances {
        read_spef -path $instance $::env(PARTITION_SPEF)
    }

    if {$reading eq "flat"} {
        read_sdc $::env(SDC)
        read_sdc $::env(DERATES)
    } else {
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
    }
    set_propagated_clock [all_clocks]

    # Outputs that drive nothing have no wire, so only drivers with loads count.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        error "no count of unannotated drivers in: [string range $text 0 200]"
    }
    set loaded 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]] > 1} { incr loaded }
    }
    figure unannotated_loaded_drivers $loaded
    if {$loaded} { error "$loaded drivers with loads have no parasitics" }
}

# ROUTED TOP WITH THE PARTITIONS' VIEWS
# The project's own SDC on the top's database, as the top's sign-off times it, for reference.
if {$reading eq "top"} {
    read_db $::env(PREVIOUS_DB)
    read_libs $corner
    extract_for_timing $platform/rcx_patterns.rules
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

if {$reading ni {macro flat flat_project top}} { error "unknown READING $reading" }

# CLOCK PERIODS
foreach name [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    figure period_${name}_ps [format %.3f [get_property [get_clocks $name] period]]
}

# PORTS WITHOUT TIMING
# Every port but the clocks and the test controls must start or end a timed path, so that a view
# that leaves a port's arcs out is seen, even where its Liberty bus still holds the pin.
set quiet [concat [lmap clock [all_clocks] { get_name [get_property $clock sources] }] {test_mode scan_en} \
    $supply_nets]
set untimed 0
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in $quiet} continue
    set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    if {![llength [find_timing_paths -$direction $port -path_delay max -group_path_count 1]]} {
        puts "port $name starts or ends no timed path"
        incr untimed
    }
}
figure untimed_ports $untimed

# PORT SLACK BY INTERFACE
# The worst path from or to each group of ports, setup and hold; "none" where no path is timed.
set interfaces [list \
    sample_in from [get_ports {smp_valid smp_data[*]}] \
    beam_out to [get_ports {beam_valid beam_data[*]}] \
    axi_in from [get_ports s_axi_* -filter "direction == input"] \
    axi_out to [get_ports s_axi_* -filter "direction == output"] \
    scan_in_clk from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
    scan_out_clk to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] \
    scan_in_axi from [get_ports {scan_in[8]}] \
    scan_out_axi to [get_ports {scan_out[8]}] \
    reset_clk from [get_ports rst_n] \
    reset_axi from [get_ports axi_aresetn]]
set paths [open $::env(PATHS) w]
foreach {interface direction ports} $interfaces {
    if {![llength $ports]} { error "$interface has no ports" }
    foreach {side delay} {setup max hold min} {
        set ends [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            figure ${side}_${interface}_ps none
            continue
        }
        set worst [lindex $ends 0]
        foreach end $ends { if {[get_property $end slack] < [get_property $worst slack]} { set worst $end } }
        figure ${side}_${interface}_ps [format %.1f [get_property $worst slack]]
        set point [expr {$direction eq "from" ? [get_property $worst endpoint] : [get_property $worst startpoint]}]
        figure ${side}_${interface}_far_end [get_full_name $point]
        puts $paths "# $side $interface"
        with_output_to_variable text [list report_checks -$direction $ports -path_delay $delay -digits 3 \
            -format full_clock_expanded]
        puts $paths $text
    }
}
close $paths
figure complete 1
close $figures
