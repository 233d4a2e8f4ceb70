# NETLIST QUERIES
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {master} {
    string match {[BI][UN][FV]*} [$master getName]
}

# Source port of a register's clock, through buffers, inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Net behind buffers and inverters
proc source_net {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_y {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Column by column from west to east, up and down in turn, by the position that the command gives
proc snake {items column_width {position centre}} {
    set keyed {}
    foreach item $items {
        lassign [{*}$position $item] x y
        set column [expr {int(floor($x / $column_width))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $item]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# REPEATERS LEFT WITHOUT LOADS
proc remove_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne "" && [is_repeater [[$driver getInst] getMaster]]} {
            remove_if_unloaded [$driver getInst]
        }
    }
}
