# Clock arrival at a pin, midway between early and late, from report_arrival's text
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] ($corner): $text"
    }
    expr {($early + $late) / 2}
}

proc pin_of {inst pin_name} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin_name"
}

# Insertion delay and skew of each clock, at its registers, its memories and the blocks' clock pins
proc clock_figures {corners} {
    set quiet_ports [concat {scan_en test_mode} [lmap clock [all_clocks] { get_name $clock }]]
    set inputs [lmap port [get_ports -filter "direction == input"] {
        expr {[get_name $port] in $quiet_ports ? [continue] : $port}
    }]
    set port_cells [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        set name [get_full_name $cell]
        if {$name ne ""} {
            dict set port_cells $name 1
        }
    }

    set macro_pins {}
    foreach master $::clock_memories {
        foreach inst [instances_of $master] {
            lappend macro_pins [list memory [pin_of $inst $::clock_memory_pin]]
        }
    }
    if {[info exists ::partition_instances]} {
        foreach name $::partition_instances {
            lappend macro_pins [list block [pin_of [[ord::get_db_block] findInst $name] clk]]
        }
    }

    set lines {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set pins [lmap pin [all_registers -clock $clock -clock_pins] {
            expr {[string match SDF* [get_name [[$pin instance] cell]]] ? $pin : [continue]}
        }]
        foreach corner $corners {
            set registers {}
            set ports {}
            foreach pin $pins {
                set time [clock_arrival $pin $corner]
                lappend registers $time
                if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
                    lappend ports $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set low [tcl::mathfunc::min {*}$registers]
            set high [tcl::mathfunc::max {*}$registers]
            set offset 0.0
            foreach time $ports {
                set offset [expr {max($offset, abs($time - $mean))}]
            }
            set prefix "${clock_name}_$corner"
            lappend lines [format "latency_registers_%s_ps min %.1f max %.1f mean %.1f over %d" $prefix $low $high $mean [llength $registers]]
            lappend lines [format "skew_registers_%s_ps %.1f" $prefix [expr {$high - $low}]]
            lappend lines [format "port_register_offset_%s_ps %.1f over %d" $prefix $offset [llength $ports]]
            # A block's clock pin comes ahead of the registers by the block's own tree, so it is no part of the skew.
            foreach item $macro_pins {
                lassign $item kind pin
                with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
                if {[string first "($clock_name ^)" $text] < 0} continue
                set time [clock_arrival $pin $corner]
                lappend lines [format "latency_%s_%s_ps %.1f %s" $kind $prefix $time [get_full_name $pin]]
                if {$kind eq "memory"} {
                    set low [expr {min($low, $time)}]
                    set high [expr {max($high, $time)}]
                }
            }
            lappend lines [format "skew_registers_and_memories_%s_ps %.1f" $prefix [expr {$high - $low}]]
        }
    }
    foreach line $lines {
        puts "CLOCK $line"
    }
    return $lines
}
