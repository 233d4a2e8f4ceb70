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

# CHAIN TABLE
# A level's frozen chain table gives each chain the number of the level's own registers that it takes.
proc read_scan_chain_table {path} {
    set own [dict create]
    set handle [open $path]
    set header ""
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[string match "#*" $line]} continue
        set fields [split $line "\t"]
        if {$header eq ""} {
            set header $fields
            if {$header ne {chain own_registers length parity}} {
                close $handle
                error "$path:$number: header '$line' is not chain, own_registers, length, parity"
            }
            continue
        }
        if {[llength $fields] != 4 || ![string is digit -strict [lindex $fields 0]]
                || ![string is digit -strict [lindex $fields 1]]} {
            close $handle
            error "$path:$number: not a chain line: $line"
        }
        dict set own [lindex $fields 0] [lindex $fields 1]
    }
    close $handle
    if {![dict size $own]} {
        error "$path: no chains"
    }
    return $own
}

# The register that follows a synchroniser's first stage in its chain: the stage that its output feeds, or where
# that stage is a falling-edge flop, which stays out of the chains, the rising-edge stage behind it.
proc synchroniser_follower {block first} {
    set output [[$first findITerm QN] getNet]
    for {set hop 0} {$hop < 2} {incr hop} {
        set follower ""
        foreach inst [$block getInsts] {
            set data [$inst findITerm D]
            if {$data eq "NULL" || $inst eq $first || [string match spare_* [$inst getName]]} continue
            if {[source_net [$data getNet]] eq $output} {
                set follower $inst
                break
            }
        }
        if {$follower eq "" || [string match {SDF*} [[$follower getMaster] getName]]} {
            return $follower
        }
        set output [[$follower findITerm QN] getNet]
    }
    return ""
}

# Bands of registers, taken in order, each holding exactly its size. A register listed in second_of brings its
# second stage into the same band and counts two; where only one place is left, it waits for the next band and the
# next single register fills the place.
proc fill_bands {registers sizes second_of} {
    set bands {}
    set rest $registers
    foreach size $sizes {
        set band {}
        set count 0
        set waiting {}
        while {$count < $size} {
            if {![llength $rest]} {
                error "chain table: a band of $size registers got only $count, with none left"
            }
            set rest [lassign $rest register]
            set cost [expr {[dict exists $second_of $register] ? 2 : 1}]
            if {$count + $cost > $size} {
                lappend waiting $register
                continue
            }
            lappend band $register
            incr count $cost
        }
        set rest [concat $waiting $rest]
        lappend bands $band
    }
    if {[llength $rest]} {
        error "chain table: [llength $rest] registers are left over after bands of {$sizes}"
    }
    return $bands
}
