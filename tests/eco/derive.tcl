read_db $::env(ECO_DB)
set block [ord::get_db_block]
set level [$block getName]
set tests $::env(ECO_TESTS)
set source "the final layout of $level"

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "no cell $name in the layout" }
    return $inst
}

proc plain {name} { string map {\\[ [ \\] ]} $name }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is on no net" }
    return [[$iterm getNet] getName]
}

# Distance from a point to the nearest cell pin of a net
proc reach {net point} {
    set nearest 1e9
    foreach iterm [$net getITerms] {
        set nearest [expr {min($nearest, [distance [centre [$iterm getInst]] $point])}]
    }
    return $nearest
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driver"
}

proc write_file {path text} {
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
    puts "METAL ECO CHANGES wrote $path"
}

if {$level eq "bf_partition"} {
    # CLAMP REGISTER
    # Each refused file picks on the inverter that drives the output register's clamp D pin, the rehearsal's
    # own logic cell, so that every fault lies on a real net of the layout.
    set clamp [find_instance {u_output.psum_clamp$_SDFF_PP0_}]
    set clamp_d [pin_net $clamp D]
    set inverter [driver [$block findNet $clamp_d]]
    set inverter_master [[$inverter getMaster] getName]
    if {![string match INV* $inverter_master]} { error "the clamp D pin is driven by a $inverter_master, no inverter" }
    set inverter_name [plain [$inverter getName]]
    set clamp_n [pin_net $inverter A]

    # CLUSTER
    # The cluster with the least summed distance to the four ready registers and the output register
    set registers [list $clamp]
    for {set lane 0} {$lane < 4} {incr lane} {
        lappend registers [find_instance "g_lane\[$lane\].u_lane.u_accumulator.ready\$_SDFF_PP0_"]
    }
    set best ""
    set best_sum 1e9
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([0-9]+_[0-9]+)_sdfh_0$} [$inst getName] -> tag]} continue
        set sum 0.0
        foreach register $registers { set sum [expr {$sum + [distance [centre $register] [centre $inst]]}] }
        if {$sum < $best_sum} {
            set best_sum $sum
            set best $tag
        }
    }
    set cluster spare_$best
    set flop [find_instance ${cluster}_sdfh_0]
    lassign [centre $flop] cluster_x cluster_y
    set ready_n {}
    foreach register [lrange $registers 1 end] { lappend ready_n [pin_net $register QN] }

    # RESET COPY
    # The AOI21 and the OAI21 take the reset active high, which is the polarity of the reset register's QN.
    # Its net is followed through buffers and inverters only, and of the copies in that polarity the one with
    # a pin nearest the cluster is taken, never the register's own net.
    set reset [find_instance {reset_n$_DFF_P_}]
    set reset_net [$block findNet [pin_net $reset QN]]
    set front [list [list $reset_net 1]]
    set copies {}
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item net high
        if {$high && $net ne $reset_net} { lappend copies $net }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|HB)} [$master getName] -> kind]} continue
            set output [[$iterm getInst] findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend front [list [$output getNet] [expr {$kind eq "INV" ? !$high : $high}]]
        }
    }
    if {![llength $copies]} { error "the reset register's net has no buffered copy active high" }
    set reset_copy ""
    set reset_reach 1e9
    foreach net $copies {
        set gap [reach $net [centre $flop]]
        if {$gap < $reset_reach} {
            set reset_reach $gap
            set reset_copy [$net getName]
        }
    }

    # CLOCK LEAF
    # The leaf of the free-running tree with a register nearest the spare flop
    set leaf ""
    set leaf_reach 1e9
    foreach net [$block getNets] {
        if {![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} continue
        set gap [reach $net [centre $flop]]
        if {$gap < $leaf_reach} {
            set leaf_reach $gap
            set leaf [$net getName]
        }
    }
    if {$leaf eq ""} { error "no leaf net of the clock tree" }
    set header "# Generated by tests/eco/derive.tcl from $source"
    puts [format "METAL ECO CHANGES cluster %s at %.1f %.1f um, reset copy %s %.1f um, clock leaf %s %.1f um" \
        $cluster $cluster_x $cluster_y $reset_copy $reset_reach $leaf $leaf_reach]

    # REFUSED CHANGE FILES
    set refused $tests/refused
    write_file $refused/logic_disconnect.eco "# refused: $inverter_name/A is a pin of $inverter_name, which is no spare
$header
level bf_partition
disconnect $inverter_name/A
"
    write_file $refused/logic_output.eco "# refused: $inverter_name/Y is a pin of $inverter_name, which is no spare
$header
level bf_partition
connect $inverter_name/Y $clamp_d
"
    write_file $refused/new_cell.eco "# refused: no cell spare_x9_nand2_0: the change needs a new cell
$header
level bf_partition
net clamp_any
connect spare_x9_nand2_0/Y clamp_any
connect u_output.psum_clamp\$_SDFF_PP0_/D clamp_any
"
    write_file $refused/other_level.eco "# refused: this is the layout of bf_partition
$header
level whitby_bf
connect $inverter_name/A $clamp_d
"
    write_file $refused/resize.eco "# refused: 'resize' changes a cell
$header
level bf_partition
resize $inverter_name INVx2_ASAP7_75t_R
"
    write_file $refused/two_drivers.eco "# refused: net $clamp_d would have 2 drivers
$header
level bf_partition
connect ${cluster}_inv_0/Y $clamp_d
"
    write_file $refused/unused_net.eco "# refused: new net spare_fix is given no pin
$header
level bf_partition
net spare_fix
connect ${cluster}_inv_0/A $clamp_d
"
    write_file $refused/wrong_pin.eco "# refused: $inverter_master has no pin B
$header
level bf_partition
connect $inverter_name/B $clamp_d
"

    # CLAMP COLLISION
    lassign $ready_n r0 r1 r2 r3
    write_file $tests/clamp_collision/changes.eco [format {# Rehearsal: a sticky flag of two partials ready in one cycle, set into the clamp bit of every later
# partial (tests/eco/clamp_collision/rtl.patch). The cone is mapped onto cluster %14$s, at about
# %2$.0f um by %3$.0f um, the cluster nearest the four ready registers and the output register.
%4$s
#
#   r0 to r3 are the ready registers of lanes 0 to 3, whose QN nets give their complements
#   pair_free  = r0' r1' + r2' r3'            AO22
#   lanes_01   = r0 r1, lanes_23 = r2 r3      NOR2 on the complements
#   no_pair    = (r0 r1 + r2 r3)'             AOI22 with the other inputs tied high
#   two        = (pair_free no_pair)'         NAND2: two or more partials ready
#   collision  = reset_n (collision + two)    AOI21 of collision', two' and the reset, into the flop
#   psum_clamp = reset_n (clamp + collision)  OAI21 of the reset, collision' and the old D's complement
level bf_partition

# NEW NETS
net u_output.collision_pair_free
net u_output.collision_lanes_01
net u_output.collision_lanes_23
net u_output.collision_high
net u_output.collision_no_pair
net u_output.collision_two
net u_output.collision_two_n
net u_output.collision_d
net u_output.collision_n
net u_output.psum_clamp_d

# TWO OR MORE READY
connect %1$s_ao22_0/A1 %5$s
connect %1$s_ao22_0/A2 %6$s
connect %1$s_ao22_0/B1 %7$s
connect %1$s_ao22_0/B2 %8$s
connect %1$s_ao22_0/Y u_output.collision_pair_free
connect %1$s_nor2_0/A %5$s
connect %1$s_nor2_0/B %6$s
connect %1$s_nor2_0/Y u_output.collision_lanes_01
connect %1$s_nor2_1/A %7$s
connect %1$s_nor2_1/B %8$s
connect %1$s_nor2_1/Y u_output.collision_lanes_23
connect %1$s_tiehi_0/H u_output.collision_high
connect %1$s_aoi22_0/A1 u_output.collision_lanes_01
connect %1$s_aoi22_0/A2 u_output.collision_high
connect %1$s_aoi22_0/B1 u_output.collision_lanes_23
connect %1$s_aoi22_0/B2 u_output.collision_high
connect %1$s_aoi22_0/Y u_output.collision_no_pair
connect %1$s_nand2_0/A u_output.collision_pair_free
connect %1$s_nand2_0/B u_output.collision_no_pair
connect %1$s_nand2_0/Y u_output.collision_two
connect %1$s_inv_0/A u_output.collision_two
connect %1$s_inv_0/Y u_output.collision_two_n

# STICKY FLAG
# The reset, active high, is taken from %9$s, the buffered copy nearest the cluster (%10$.1f um), since
# the reset register's own output is on critical paths. The flop's clock is the nearest leaf of the
# free-running tree.
connect %1$s_aoi21_0/A1 u_output.collision_n
connect %1$s_aoi21_0/A2 u_output.collision_two_n
connect %1$s_aoi21_0/B %9$s
connect %1$s_aoi21_0/Y u_output.collision_d
connect %1$s_sdfh_0/D u_output.collision_d
connect %1$s_sdfh_0/CLK %11$s
connect %1$s_sdfh_0/QN u_output.collision_n

# CLAMP BIT
# %12$s is the complement of the old D, reset_n clamp, which fed the flop through the inverter %13$s.
connect %1$s_oai21_0/A1 %9$s
connect %1$s_oai21_0/A2 u_output.collision_n
connect %1$s_oai21_0/B %12$s
connect %1$s_oai21_0/Y u_output.psum_clamp_d
connect u_output.psum_clamp$_SDFF_PP0_/D u_output.psum_clamp_d
} $cluster $cluster_x $cluster_y $header $r0 $r1 $r2 $r3 $reset_copy $reset_reach $leaf $clamp_n $inverter_name $best]
} elseif {$level eq "whitby_bf"} {
    # REVISION TIES
    # The bit's read net is on the tie whose output has loads. A bit that changes moves its read net to the
    # other tie, and the unused tie takes that tie's open net, so that neither output is left without a net.
    set revision_new $::env(ECO_REVISION)
    set revision_old 0
    set lines {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set high [find_instance "u_axi.u_revision.g_bit\[$bit\].u_high"]
        set low [find_instance "u_axi.u_revision.g_bit\[$bit\].u_low"]
        set high_net [pin_net $high H]
        set low_net [pin_net $low L]
        set high_loads [expr {[llength [[$block findNet $high_net] getITerms]] > 1}]
        set low_loads [expr {[llength [[$block findNet $low_net] getITerms]] > 1}]
        if {$high_loads == $low_loads} { error "bit $bit: both or neither of its ties have loads" }
        set revision_old [expr {$revision_old | ($high_loads << $bit)}]
        if {$high_loads == (($revision_new >> $bit) & 1)} continue
        set high_name [plain [$high getName]]
        set low_name [plain [$low getName]]
        if {$high_loads} {
            lappend lines "" "# BIT $bit, ONE TO ZERO" "connect $low_name/L $high_net" "connect $high_name/H $low_net"
        } else {
            lappend lines "" "# BIT $bit, ZERO TO ONE" "connect $high_name/H $low_net" "connect $low_name/L $high_net"
        }
    }
    set name [format revision_%02x $revision_new]
    if {![llength $lines]} { error "the layout holds revision [format 0x%02X $revision_new] already" }
    write_file $tests/$name/changes.eco [format {# Rehearsal: revision 0x%02X to 0x%02X (tests/eco/%s/rtl.patch). Each changed bit goes from one of
# its tie cells to the other. Each bit's read net and the open net of its unused tie cell exchange
# drivers, so the unused cell's output stays on a net of its own.
# Generated by tests/eco/derive.tcl from %s
level whitby_bf
%s
} $revision_old $revision_new $name $source [join $lines "\n"]]
} else {
    error "no change files for level $level"
}
