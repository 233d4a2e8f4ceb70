# Partition row, west column and strips around it
set partition [[ord::get_db] findMaster $partition_master]
set table [[ord::get_db] findMaster $table_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set table_width [microns [$table getWidth]]

# Each table column has rows of at least row_min_width on its pin side, and the
# west column ends where the first partition's halo begins.
set table_pitch [expr {$table_width + 2 * $macro_halo + $table_logic}]
set partition_x [snap_up [expr {$core_margin + 2 * $table_pitch}] $die_step_x]
set partition_y [snap_up $south_strip $die_step_y]
set partition_pitch [expr {$partition_width + [snap_down $channel_max $die_step_x]}]

set die_width [snap_up [expr {$partition_x + 3 * $partition_pitch + $partition_width + $macro_halo + $core_margin}] $die_step_x]
set table_height [microns [$table getHeight]]
set table_step [snap_up [expr {$table_height + 2 * $macro_halo}] $die_step_y]
set stack_height [expr {$table_step + $table_height}]
set die_height [snap_up [expr {max($partition_y + $partition_height + $north_strip,
    $core_margin + $stack_height + 2 * $macro_halo) + $core_margin}] $die_step_y]
puts [format "FLOORPLAN west column %.3f um, partitions at y %.3f, pitch %.3f um" $partition_x $partition_y $partition_pitch]
