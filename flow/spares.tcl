# Spare-cell clusters and the revision's tie pairs, placed after global placement and before legalisation.
set block [ord::get_db_block]
set db [ord::get_db]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# CELL BINS
# Each bin of spare_pitch that holds at least spare_bin_cells standard cells gets a cluster, so clusters follow
# the logic and none lands in a channel that holds no cells. Within the bin the cluster goes to the centroid of
# the quarter-pitch sub-bin with the least cell area, so that it does not crowd the bin's densest spot.
set bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set key [list [expr {int(($x - $core_x0) / $spare_pitch)}] [expr {int(($y - $core_y0) / $spare_pitch)}]]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict lappend bins $key [list $x $y $area]
}

# FROZEN CLUSTERS
# A level with spare_table_places set creates the cells of its spare table where the table puts them (release 1.2's
# clusters, where its legaliser left them), so that a new netlist moves no spare; they are locked before
# legalisation. The bins' search then does not run, and the reach pass below adds a cluster for any register that
# the tabled ones miss. A level with a spare table alone builds its clusters from the bins, and the spare check
# holds every tabled cell to its table position.
set tabled [dict create]
set clusters {}
set sub_pitch [expr {$spare_pitch / 4}]
if {[info exists spare_table] && [info exists spare_table_places] && $spare_table_places} {
    set path $::env(FLOW_DIR)/$level/$spare_table
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set header {cell master x_um y_um orient}
    set seen_header 0
    foreach line $lines {
        if {[string match "#*" $line]} continue
        set fields [split $line "\t"]
        if {!$seen_header} {
            if {$fields ne $header} { error "$path: header '$line', expected '[join $header \t]'" }
            set seen_header 1
            continue
        }
        lassign $fields name master_name x y orient
        if {[llength $fields] != 5 || ![regexp {^spare_([0-9]+_[0-9]+)_(tie|[a-z0-9]+_[0-9]+)$} $name -> tag]} {
            error "$path: not a spare-cell line: $line"
        }
        dict lappend tabled $tag [list $master_name $name $x $y $orient]
    }
    if {![dict size $tabled]} { error "$path: no spare cells" }

    # Each tabled cluster holds the mix and the tie, and its centre is the mean of its cells' centres.
    set expected_mix {}
    foreach {master_name count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} { lappend expected_mix $master_name }
    }
    lappend expected_mix $spare_tie
    foreach tag [lsort -dictionary [dict keys $tabled]] {
        set cells [dict get $tabled $tag]
        if {[lsort [lmap cell $cells { lindex $cell 0 }]] ne [lsort $expected_mix]} {
            error "$path: cluster $tag does not hold the spare mix and its tie"
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $cells {
            lassign $cell master_name name x y orient
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "$path: master $master_name is not in the libraries" }
            set sum_x [expr {$sum_x + $x + [microns [$master getWidth]] / 2}]
            set sum_y [expr {$sum_y + $y + [microns [$master getHeight]] / 2}]
        }
        lappend clusters [list $tag [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    }
    puts "SPARES [llength $clusters] clusters from $spare_table"
}
foreach key [lsort -dictionary [dict keys $bins]] {
    if {[dict size $tabled]} break
    set points [dict get $bins $key]
    if {[llength $points] < $spare_bin_cells} continue
    set subs [dict create]
    foreach point $points {
        lassign $point x y area
        dict lappend subs [list [expr {int(($x - $core_x0) / $sub_pitch)}] [expr {int(($y - $core_y0) / $sub_pitch)}]] $point
    }
    set best ""
    set best_area 1e9
    foreach sub [lsort -dictionary [dict keys $subs]] {
        set members [dict get $subs $sub]
        if {[llength $members] < $spare_bin_cells / 16} continue
        set area 0.0
        foreach member $members { set area [expr {$area + [lindex $member 2]}] }
        if {$area < $best_area} {
            set best_area $area
            set best $members
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $best {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend clusters [list [format "%02d_%02d" {*}$key] [expr {$sum_x / [llength $best]}] [expr {$sum_y / [llength $best]}]]
}
if {![llength $clusters]} {
    error "no bin of $spare_pitch um holds $spare_bin_cells cells"
}

# REACH
# Where the logic is sparse (the top's beam registers by the east edge, in the trial at 666.667 ps) a register can
# lie beyond spare_reach of every cluster. The farthest such register gets a cluster at the centroid of the cells
# around it, and the search repeats. Legalisation and repair moved a register by over 4 um (35.8 um against an aim
# of 31.5 at 666.667 ps), so the aim is 80% of the reach.
proc nearest_cluster {clusters x y} {
    set nearest 1e9
    foreach cluster $clusters {
        set distance [expr {abs($x - [lindex $cluster 1]) + abs($y - [lindex $cluster 2])}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set box [$inst getBBox]
    lappend registers [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set reach_aim [expr {0.8 * $spare_reach}]
while 1 {
    set worst 0.0
    set worst_point {}
    foreach point $registers {
        set distance [nearest_cluster $clusters {*}$point]
        if {$distance > $worst} {
            set worst $distance
            set worst_point $point
        }
    }
    if {$worst <= $reach_aim} break
    lassign $worst_point rx ry
    set key [list [expr {int(($rx - $core_x0) / $spare_pitch)}] [expr {int(($ry - $core_y0) / $spare_pitch)}]]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach point [dict get $bins $key] {
        lassign $point x y
        if {abs($x - $rx) + abs($y - $ry) <= $spare_reach / 2} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    # An added cluster is named by its quarter-bin in three digits, apart from the bins' two.
    set tag [format "%03d_%03d" [expr {int(($rx - $core_x0) / $sub_pitch)}] [expr {int(($ry - $core_y0) / $sub_pitch)}]]
    if {[lsearch -exact -index 0 $clusters $tag] >= 0} {
        error "a second cluster for quarter-bin $tag"
    }
    lappend clusters [list $tag [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    puts [format "SPARES cluster %s added for a register %.1f um from the nearest" $tag $worst]
}

# CLUSTERS
# Inputs are tied low by the cluster's own tie cell, outputs stay open, and the flop's clock is on the tie net,
# so that no spare loads a clock tree or a scan chain. The cells are created in a row centred on the centroid.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box yMin]] [microns [$box yMax]] [$row getOrient]]
}
set spare_count 0
foreach cluster $clusters {
    lassign $cluster tag cx cy
    set members {}
    foreach {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name is not in the libraries"
        }
        regexp {^([A-Z0-9]+?)x} $master_name -> kind
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list $master "spare_${tag}_[string tolower $kind]_$index"]
        }
    }
    set tie_master [$db findMaster $spare_tie]
    lappend members [list $tie_master "spare_${tag}_tie"]

    set width 0.0
    foreach member $members {
        set width [expr {$width + [microns [[lindex $member 0] getWidth]]}]
    }
    set x [snap_down [expr {max($core_x0, min($cx - $width / 2, $core_x1 - $width))}] 0.054]
    set y $core_y0
    set orient R0
    foreach row $rows {
        lassign $row row_y0 row_y1 row_orient
        if {$cy >= $row_y0 && $cy < $row_y1} {
            set y $row_y0
            set orient $row_orient
            break
        }
    }

    set tie_net [odb::dbNet_create $block "spare_${tag}_low"]
    foreach member $members {
        lassign $member master name
        set inst [odb::dbInst_create $block $master $name]
        if {[dict exists $tabled $tag]} {
            set entry [lsearch -inline -exact -index 1 [dict get $tabled $tag] $name]
            if {$entry eq "" || [lindex $entry 0] ne [$master getName]} {
                error "spare table: no $name of [$master getName] in cluster $tag"
            }
            lassign $entry - - cell_x cell_y cell_orient
            $inst setOrient $cell_orient
            $inst setLocation [dbu $cell_x] [dbu $cell_y]
            $inst setPlacementStatus LOCKED
        } else {
            $inst setOrient $orient
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
        }
        set x [expr {$x + [microns [$master getWidth]]}]
        if {$master eq $tie_master && [string match *_tie $name]} {
            [$inst findITerm L] connect $tie_net
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
        }
        $inst setDoNotTouch 1
        incr spare_count
    }
    $tie_net setDoNotTouch 1
}
global_connect
puts "SPARES [llength $clusters] clusters, $spare_count cells"

# REVISION TIE PAIRS
# The open cell of each pair sits beside the connected one, so that changing the bit moves only a short wire.
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match *u_revision* [$inst getName]]} {
        lappend revision_ties $inst
    }
}
if {[llength $revision_ties] % 2} {
    error "the revision's tie cells are not in pairs: [llength $revision_ties]"
}
foreach inst $revision_ties {
    set name [$inst getName]
    if {![regexp {^(.*)u_(high|low)$} $name -> prefix side]} {
        error "revision tie $name is not named u_high or u_low"
    }
    # The open cell's output may still carry a net of its own, but that net has no load.
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set twin [$block findInst "${prefix}u_[expr {$side eq "high" ? "low" : "high"}]"]
    if {$twin eq "NULL"} {
        error "revision tie $name has no twin"
    }
    lassign [$inst getLocation] x y
    $twin setOrient [$inst getOrient]
    $twin setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $twin setPlacementStatus PLACED
}
foreach inst $revision_ties {
    $inst setDoNotTouch 1
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
puts "SPARES [llength $revision_ties] revision tie cells"
