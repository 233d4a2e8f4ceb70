source $::env(FLOW_DIR)/common.tcl
open_stage SS

set block [ord::get_db_block]
source $::env(FLOW_DIR)/scan_common.tcl

# REGISTERS BY CLOCK
set flops_of [dict create]
set input_nets [dict create]
foreach name $synchroniser_inputs {
    dict set input_nets [[$block findBTerm $name] getNet] $name
}
set first_stages {}
# Spare flops stay out of the chains, with their clock and scan pins tied low.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match {SDF*} $name] || [string match spare_* [$inst getName]]} continue
    set clock [clock_source $inst]
    if {$clock eq ""} {
        error "no clock port found for [$inst getName]"
    }
    dict lappend flops_of $clock $inst
    if {[dict exists $input_nets [source_net [[$inst findITerm D] getNet]]]} {
        lappend first_stages $inst
    }
}
dict for {clock flops} $flops_of {
    puts "SCAN [llength $flops] registers on $clock"
}

# A synchroniser's second stage follows its first in the chain, so that no chain ends on a first stage.
set second_of [dict create]
foreach first $first_stages {
    set second [synchroniser_follower $block $first]
    if {$second eq ""} {
        error "no second stage found behind [$first getName]"
    }
    dict set second_of $first $second
    puts "SCAN synchroniser [$first getName] -> [$second getName]"
}
set seconds [dict values $second_of]

# CHAINS BY LOCATION
# The chains of one clock take bands of registers from south to north in the order of their scan_in pins: of equal
# register count, or with a chain table of the count that the table gives each chain, second stages included, so
# that every chain keeps its length and parity wherever the synchronisers are placed.
# A chain that first runs through the blocks enters its band from the east, so that it ends near its west pins.
set chains [dict create]
set clocks_used [lsort -unique $scan_chain_clocks]
if {[info exists scan_chain_table]} {
    set table_own [read_scan_chain_table $::env(FLOW_DIR)/$level/$scan_chain_table]
    if {[lsort -integer [dict keys $table_own]] ne [lsort -integer [lsearch -all $scan_chain_clocks *]]} {
        error "chain table $scan_chain_table: chains {[dict keys $table_own]}, [llength $scan_chain_clocks] expected"
    }
    puts "SCAN chain sizes from $scan_chain_table"
}
foreach clock $clocks_used {
    set indices {}
    for {set k 0} {$k < [llength $scan_chain_clocks]} {incr k} {
        if {[lindex $scan_chain_clocks $k] eq $clock} {
            lappend indices [list $k [pin_y [$block findBTerm "scan_in\[$k\]"]]]
        }
    }
    set indices [lmap item [lsort -real -index 1 $indices] { lindex $item 0 }]
    set flops [lmap inst [dict get $flops_of $clock] { expr {$inst in $seconds ? [continue] : $inst} }]
    set flops [lmap item [lsort -real -index 1 [lmap inst $flops { list $inst [lindex [centre $inst] 1] }]] { lindex $item 0 }]
    set count [llength $indices]
    set total [llength $flops]
    if {[info exists table_own]} {
        set sizes [lmap k $indices { dict get $table_own $k }]
        set wanted [tcl::mathop::+ {*}$sizes]
        if {$wanted != [llength [dict get $flops_of $clock]]} {
            error "chain table $scan_chain_table: chains on $clock take $wanted registers, the netlist has\
                [llength [dict get $flops_of $clock]]"
        }
        set bands [fill_bands $flops $sizes $second_of]
    } else {
        set bands {}
        for {set band 0} {$band < $count} {incr band} {
            set begin [expr {$band * $total / $count}]
            set end [expr {($band + 1) * $total / $count - 1}]
            lappend bands [lrange $flops $begin $end]
        }
    }
    for {set band 0} {$band < $count} {incr band} {
        set order {}
        set snaked [snake [lindex $bands $band] $scan_column_width]
        if {[llength $scan_chain_blocks] && [lindex $indices $band] < $block_chain_count} {
            set snaked [lreverse $snaked]
        }
        foreach inst $snaked {
            lappend order $inst
            if {[dict exists $second_of $inst]} {
                lappend order [dict get $second_of $inst]
            }
        }
        dict set chains [lindex $indices $band] $order
    }
}
foreach clock [dict keys $flops_of] {
    if {$clock ni $clocks_used} {
        error "registers on $clock, which no chain takes"
    }
}

# STITCHING
# Each scan flop's SI is taken off its own QN and joined to the QN of the flop before it.
# Chain k first runs through the blocks' chain k, whose links the netlist already holds from scan_in[k], because
# sign-off compares the blocks' inputs with the RTL and takes rewiring only at ports. The top's registers follow.
set report [open scan_chains.rpt w]
dict for {k order} [lsort -integer -stride 2 -index 0 $chains] {
    set blocks [lmap name $scan_chain_blocks { expr {$k < $block_chain_count ? $name : [continue]} }]
    set sink [$block findBTerm "scan_out\[$k\]"]
    if {[llength $blocks]} {
        set previous [[[$block findInst [lindex $blocks end]] findITerm "scan_out\[$k\]"] getNet]
        set old "NULL"
        $sink disconnect
    } else {
        set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
        set old [$sink getNet]
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $sink connect $previous
    if {$old ne "NULL"} {
        set driver [driver_of $old]
        if {$driver ne ""} {
            remove_if_unloaded [$driver getInst]
        } elseif {[llength [$old getITerms]] + [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    if {[info exists table_own] && [llength $order] != [dict get $table_own $k]} {
        error "chain $k: [llength $order] registers, the chain table gives [dict get $table_own $k]"
    }
    puts $report "chain $k scan_in\[$k\] blocks {$blocks} registers [llength $order]"
    puts "SCAN chain $k: {$blocks}, then [llength $order] registers"
}
close $report

# FLOP ORDER
# One line a register: chain, position from scan_in, instance. Every register inverts (QN to SI).
set order_file [open scan_order.tsv w]
puts $order_file "chain\tposition\tinstance"
dict for {k order} [lsort -integer -stride 2 -index 0 $chains] {
    set position 0
    foreach inst $order {
        puts $order_file "$k\t$position\t[$inst getName]"
        incr position
    }
}
close $order_file

# REPAIR AND LEGALISATION
read_constraints
free_test_controls
set_thread_count $::env(THREADS)
set_routing_layers \
    -signal $min_routing_layer-$top_routing_layer \
    -clock $min_clock_layer-$top_routing_layer
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage stitch
write_verilog stitch.v
