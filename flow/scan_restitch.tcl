source $::env(FLOW_DIR)/scan_common.tcl

set block [ord::get_db_block]

# CHAIN QUERIES
proc leaf_of {inst} {
    [$inst findITerm CLK] getNet
}

# Pins behind a net, through buffers and inverters, that end a scan hop: an SI pin, a block's scan_in or a
# scan_out port, each with the number of inverters on the way
proc scan_stops {net} {
    set stops {}
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverters
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port $bterm $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend stops [list register $iterm $inverters]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend stops [list block $iterm $inverters]
            } elseif {[is_repeater $master]} {
                set output [[$iterm getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverters + [string match INV* [$master getName]]}]]
                }
            }
        }
    }
    return $stops
}

# Registers of chain k from the net that enters the level's own part, and the inverters between them
proc trace_chain {k net} {
    set order {}
    set inverters 0
    while 1 {
        set stops [scan_stops $net]
        if {[llength $stops] != 1} {
            error "chain $k: [llength $stops] scan pins behind [$net getName] after [llength $order] registers"
        }
        lassign [lindex $stops 0] kind term count
        incr inverters $count
        if {$kind eq "port"} {
            if {[$term getName] ne "scan_out\[$k\]"} {
                error "chain $k leaves at [$term getName]"
            }
            return [list $order $inverters]
        }
        if {$kind ne "register"} {
            error "chain $k reaches [[$term getInst] getName] after [llength $order] registers"
        }
        set inst [$term getInst]
        if {$inst in $order} {
            error "chain $k loops at [$inst getName]"
        }
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
}

proc leaf_hops {order} {
    set shared 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        if {[leaf_of $from] eq [leaf_of $to]} {
            incr shared
        }
    }
    return $shared
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc leaf_centre {leaf} {
    dict get $::leaf_centres $leaf
}

proc unit_centre {unit} {
    centre [lindex $unit 0]
}

# CHAINS AS STITCHED
set input_nets [dict create]
foreach name $synchroniser_inputs {
    dict set input_nets [[$block findBTerm $name] getNet] 1
}
set chains [dict create]
set start_of [dict create]
set parity_of [dict create]
for {set k 0} {$k < [llength $scan_chain_clocks]} {incr k} {
    if {[llength $scan_chain_blocks] && $k < $block_chain_count} {
        set start [[[$block findInst [lindex $scan_chain_blocks end]] findITerm "scan_out\[$k\]"] getNet]
    } else {
        set start [[$block findBTerm "scan_in\[$k\]"] getNet]
    }
    lassign [trace_chain $k $start] order inverters
    dict set chains $k $order
    dict set start_of $k [[[lindex $order 0] findITerm SI] getNet]
    dict set parity_of $k [expr {([llength $order] + $inverters) % 2}]
}
set registers 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr registers
    }
}
set stitched [tcl::mathop::+ {*}[lmap order [dict values $chains] { llength $order }]]
if {$stitched != $registers} {
    error "[expr {$registers - $stitched}] of $registers scan registers are on no chain"
}

# ORDER BY CLOCK LEAF
# Consecutive registers on one leaf net see no skew between launch and capture. A chain keeps its registers,
# and so its length and parity. Its leaf groups follow the snake by their centroids, and the registers of a
# group by their own places, from the end nearer the register before.
set orders [dict create]
dict for {k order} $chains {
    set units {}
    for {set index 0} {$index < [llength $order]} {incr index} {
        set inst [lindex $order $index]
        if {[dict exists $input_nets [source_net [[$inst findITerm D] getNet]]]} {
            set second [lindex $order [incr index]]
            if {$second eq "" || $second ne [synchroniser_follower $block $inst]} {
                error "chain $k: synchroniser [$inst getName] is not followed by its second stage"
            }
            lappend units [list $inst $second]
        } else {
            lappend units [list $inst]
        }
    }

    set groups [dict create]
    foreach unit $units {
        dict lappend groups [leaf_of [lindex $unit 0]] $unit
    }
    set leaf_centres [dict create]
    dict for {leaf members} $groups {
        set points [lmap inst [concat {*}$members] { centre $inst }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        dict set leaf_centres $leaf [list $x $y]
    }
    set leaves [snake [dict keys $groups] $scan_column_width leaf_centre]
    if {[llength $scan_chain_blocks] && $k < $block_chain_count} {
        set leaves [lreverse $leaves]
    }

    set new_order {}
    set previous [centre [lindex $order 0]]
    foreach leaf $leaves {
        set walk [snake [dict get $groups $leaf] $scan_column_width unit_centre]
        if {[distance $previous [unit_centre [lindex $walk end]]] < [distance $previous [unit_centre [lindex $walk 0]]]} {
            set walk [lreverse $walk]
        }
        foreach unit $walk {
            lappend new_order {*}$unit
        }
        set previous [centre [lindex $new_order end]]
    }
    if {[lsort $new_order] ne [lsort $order]} {
        error "chain $k: the new order does not hold the chain's registers"
    }
    dict set orders $k $new_order
}

# RESTITCHING
# The first register takes the old first one's SI net, which comes from scan_in or the last block through the
# port buffer. The pin that leads to scan_out is moved from the old last register's net to the new one's.
# Repeaters that served the old links alone are removed.
set cells_before [llength [$block getInsts]]
dict for {k order} $chains {
    set old_nets {}
    foreach inst $order {
        set si [$inst findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
    }

    set sink [$block findBTerm "scan_out\[$k\]"]
    while 1 {
        set net [$sink getNet]
        set driver [driver_of $net]
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$driver eq "" || $loads != 1 || ![is_repeater [[$driver getInst] getMaster]]} break
        set sink [[$driver getInst] findITerm A]
    }
    lappend old_nets [[$sink getNet] getName]
    $sink disconnect

    set previous [dict get $start_of $k]
    foreach inst [dict get $orders $k] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $sink connect $previous

    foreach name $old_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        set driver [driver_of $net]
        if {$driver ne "" && [is_repeater [[$driver getInst] getMaster]]} {
            remove_if_unloaded [$driver getInst]
        } elseif {$driver eq "" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# CHECK AND RECORDS
# Every chain is traced again and must give the new order with the parity that it had.
set report [open scan_chains.rpt w]
set order_file [open scan_order.tsv w]
puts $order_file "chain\tposition\tinstance"
set hops 0
set shared_before 0
set shared_after 0
dict for {k old_order} $chains {
    if {[llength $scan_chain_blocks] && $k < $block_chain_count} {
        set start [[[$block findInst [lindex $scan_chain_blocks end]] findITerm "scan_out\[$k\]"] getNet]
        set blocks $scan_chain_blocks
    } else {
        set start [[$block findBTerm "scan_in\[$k\]"] getNet]
        set blocks {}
    }
    lassign [trace_chain $k $start] order inverters
    if {$order ne [dict get $orders $k]} {
        error "chain $k: traced order differs from the one stitched"
    }
    if {([llength $order] + $inverters) % 2 != [dict get $parity_of $k]} {
        error "chain $k: parity changed by restitching"
    }
    set before [leaf_hops $old_order]
    set after [leaf_hops $order]
    incr hops [expr {[llength $order] - 1}]
    incr shared_before $before
    incr shared_after $after
    puts $report "chain $k scan_in\[$k\] blocks {$blocks} registers [llength $order] hops [expr {[llength $order] - 1}] one_leaf $after one_leaf_stitched $before"
    puts [format "SCAN chain %d: {%s}, then %d registers, %d of %d hops on one leaf (%d as stitched)" \
        $k $blocks [llength $order] $after [expr {[llength $order] - 1}] $before]
    set position 0
    foreach inst $order {
        puts $order_file "$k\t$position\t[$inst getName]"
        incr position
    }
}
close $report
close $order_file
puts [format "SCAN restitch: %d register hops, %d on one leaf as stitched, %d after restitching" $hops $shared_before $shared_after]
puts [format "SCAN restitch: %d repeaters of the old links removed" [expr {$cells_before - [llength [$block getInsts]]}]]
