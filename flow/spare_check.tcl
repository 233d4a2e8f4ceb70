# Spare cells and revision ties on the open database: present, tied, held in place and within reach of every register.
# Writes spares.rpt and spares.tsv in the stage folder. With SPARE_PLACED set to an earlier spares.tsv, every
# spare must still stand where that stage put it.
set block [ord::get_db_block]
set failures {}
set reach_bound [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : $spare_reach}]

# SPARES
set spares {}
set clusters [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend spares $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] -> tag
    set box [$inst getBBox]
    dict lappend clusters $tag [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]

    if {[$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "[$inst getName] is [$inst getPlacementStatus], not LOCKED"
    }
    if {![$inst isDoNotTouch]} {
        lappend failures "[$inst getName] is not dont_touch"
    }
    set tie_net "spare_${tag}_low"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie_net)} {
            lappend failures "[$inst getName]/$pin is not on $tie_net"
        }
        if {[$iterm isOutputSignal] && ![string match *_tie [$inst getName]] && $net ne "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend failures "[$inst getName]/$pin drives [$net getName]"
        }
    }
}
if {![llength $spares]} {
    lappend failures "no spare cells"
}

# CLUSTER CENTRES
set centres {}
dict for {tag points} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend centres [list $tag [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# REACH
# Manhattan distance from each register's centre to the nearest cluster centre.
lassign [cell_figures] cell_area cells
set worst 0.0
set worst_register ""
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
    incr registers
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest 1e9
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
    }
}
if {$registers == 0} {
    lappend failures "no registers found"
}
if {$worst > $reach_bound} {
    lappend failures [format "register %s is %.2f um from the nearest cluster, over %.2f um" $worst_register $worst $reach_bound]
}

# REVISION TIES
set revision_bits 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*)u_high$} [$inst getName] -> prefix] || ![string match *u_revision* [$inst getName]]} continue
    set low [$block findInst "${prefix}u_low"]
    if {$low eq "NULL"} {
        lappend failures "[$inst getName] has no tie-low twin"
        continue
    }
    set driving 0
    foreach tie [list $inst $low] {
        if {![$tie isDoNotTouch]} {
            lappend failures "[$tie getName] is not dont_touch"
        }
        foreach iterm [$tie getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr driving
            }
        }
    }
    if {$driving != 1} {
        lappend failures "revision bit ${prefix}: $driving of its two tie cells are connected"
    }
    incr revision_bits
}
if {[info exists revision_bit_count] && $revision_bits != $revision_bit_count} {
    lappend failures "$revision_bits revision bits found, $revision_bit_count expected"
}

# PLACES
set table [open spares.tsv w]
foreach inst [lsort -command compare_names $spares] {
    lassign [$inst getLocation] x y
    puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getOrient]"
}
close $table
if {[info exists ::env(SPARE_PLACED)]} {
    set placed [open $::env(SPARE_PLACED)]
    set earlier [split [string trim [read $placed]] "\n"]
    close $placed
    set current [open spares.tsv]
    set now [split [string trim [read $current]] "\n"]
    close $current
    if {$earlier ne $now} {
        set moved 0
        foreach a $earlier b $now {
            if {$a ne $b} { incr moved }
        }
        lappend failures "$moved spare cells differ from $::env(SPARE_PLACED)"
    }
}

# FROZEN CELLS
# With a spare table in the settings (or SPARE_TABLE set, for the check's own test), every tabled cell must stand
# where the table puts it, with its master and orientation.
set table_path ""
if {[info exists ::env(SPARE_TABLE)]} {
    set table_path $::env(SPARE_TABLE)
} elseif {[info exists spare_table]} {
    set table_path $::env(FLOW_DIR)/$level/$spare_table
}
set frozen_count 0
if {$table_path ne ""} {
    set file [open $table_path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set misplaced 0
    set header_seen 0
    foreach line $lines {
        if {[string match "#*" $line]} continue
        if {!$header_seen} {
            if {$line ne "cell\tmaster\tx_um\ty_um\torient"} { lappend failures "spare table $table_path: header '$line'" }
            set header_seen 1
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 5} {
            lappend failures "spare table $table_path: not a spare-cell line: $line"
            continue
        }
        lassign $fields name master_name x y orient
        incr frozen_count
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr misplaced
            continue
        }
        lassign [$inst getLocation] ix iy
        if {[[$inst getMaster] getName] ne $master_name || $ix != [dbu $x] || $iy != [dbu $y] || [$inst getOrient] ne $orient} {
            incr misplaced
        }
    }
    if {$frozen_count == 0} {
        lappend failures "spare table $table_path: no spare cells"
    }
    if {$misplaced} {
        lappend failures "$misplaced of $frozen_count tabled spare cells are missing or off their table position"
    }
}

# REPORT
set report [open spares.rpt w]
puts $report "spare_clusters [dict size $clusters]"
puts $report "spare_cells [llength $spares]"
puts $report [format "spare_area_um2 %.2f" $spare_area]
puts $report [format "spare_share_pct %.2f" [expr {100 * $spare_area / $cell_area}]]
puts $report [format "spare_reach_um %.2f (bound %.2f, %s)" $worst $reach_bound $worst_register]
puts $report "spare_frozen_cells $frozen_count"
puts $report "revision_bits $revision_bits"
puts $report "failures [llength $failures]"
foreach failure $failures { puts $report "  $failure" }
close $report
puts [format "SPARES %d clusters, %d cells, %.1f um2 (%.2f%% of cell area), reach %.2f um, %d revision bits, %d failures" \
    [dict size $clusters] [llength $spares] $spare_area [expr {100 * $spare_area / $cell_area}] $worst $revision_bits [llength $failures]]
if {[llength $failures]} {
    error "spare cells: [lindex $failures 0] ([llength $failures] failures, see spares.rpt)"
}
