# PARTITION ROW
source $::env(FLOW_DIR)/$level/outline.tcl
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set index 0
foreach name $partition_instances {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
        error "$name is no instance of $partition_master"
    }
    place_macro -macro_name $name -location [list [expr {$partition_x + $index * $partition_pitch}] $partition_y] \
        -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}

# Rows in the channels would be narrower than row_min_width, so the whole row of partitions is one keep-out.
set row_x1 [expr {$partition_x + 3 * $partition_pitch + $partition_width}]
create_blockage -region [list \
    [expr {$partition_x - $macro_halo}] [expr {$partition_y - $macro_halo}] \
    [expr {min($row_x1 + $macro_halo, $core_x1)}] [expr {$partition_y + $partition_height + $macro_halo}]]

# Every seed and partial-sum wire turns up to its partition pin within a few microns of the row, where
# cells packed at up to 85% and left global route over capacity. A band below the halo is therefore held
# at reduced density during global placement.
create_blockage -region [list \
    [expr {$partition_x - $macro_halo}] [expr {$partition_y - $macro_halo - $pin_band}] \
    [expr {min($row_x1 + $macro_halo, $core_x1)}] [expr {$partition_y - $macro_halo}]] \
    -max_density $pin_band_density

# FOCUS TABLES
# Two columns of two, mirrored so that the pins face east toward the logic.
set tables [instances_of $table_master]
if {[llength $tables] != 4} {
    error "expected 4 instances of $table_master, found [llength $tables]"
}
set stack_y [snap_down [expr {$partition_y + ($partition_height - $stack_height) / 2}] $die_step_y]
set stack_y [snap_down [expr {min(max($stack_y, $core_y0), $core_y1 - $stack_height)}] $die_step_y]
foreach {column} {0 1} {
    set x [expr {$core_x0 + [snap_down [expr {$column * $table_pitch}] 0.054]}]
    for {set slot 0} {$slot < 2} {incr slot} {
        set inst [lindex $tables [expr {2 * $column + $slot}]]
        set y [expr {$stack_y + $slot * $table_step}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
        $inst setPlacementStatus FIRM
    }
    set pin_edge [expr {$x + $table_width}]
    # The seed generator's select gates gather between the table columns, and their wires cross the east column
    # on M6, the only horizontal layer over a table, or run along it. Packed there, they left 1 to 3 gcell edges
    # over capacity at 666.667 ps, so the channel between the columns is held at reduced density.
    if {$column > 0} {
        create_blockage -region [list $channel_x0 [expr {$stack_y - $macro_halo - $pin_band}] \
            [expr {$x - $macro_halo}] [expr {$stack_y + $stack_height + $macro_halo}]] \
            -max_density $table_channel_density
    }
    create_blockage -region [list [expr {max($x - $macro_halo, $core_x0)}] [expr {$stack_y - $macro_halo}] \
        [expr {$pin_edge + $macro_halo}] [expr {$stack_y + $stack_height + $macro_halo}]]
    create_blockage -region [list [expr {$pin_edge + $macro_halo}] [expr {$stack_y - $macro_halo}] \
        [expr {$pin_edge + $macro_halo + $hold_band}] [expr {$stack_y + $stack_height + $macro_halo}]] \
        -max_density $hold_band_density
    set channel_x0 [expr {$pin_edge + $macro_halo + $hold_band}]
}

# The seed generator's hold registers for the tables' read data gather in the strip south of the columns, where
# their wires to the channel and east of the columns left one edge over capacity at 666.667 ps. The strip is held
# at the channel's density.
create_blockage -region [list $core_x0 $core_y0 $channel_x0 [expr {$stack_y - $macro_halo - $pin_band}]] \
    -max_density $table_channel_density
