# BANK COLUMNS
set banks [instances_of $bank_master]
if {[llength $banks] != 8} {
    error "expected 8 instances of $bank_master, found [llength $banks]"
}
set master [[lindex $banks 0] getMaster]
set bank_width [microns [$master getWidth]]
set bank_height [microns [$master getHeight]]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Columns sit flush with the core edges, so no short rows remain outside them.
set column_height [expr {4 * $bank_height + 3 * $bank_gap}]
set column_y [snap_down [expr {($core_y0 + $core_y1 - $column_height) / 2}] $die_step_y]
set east_x [expr {$core_x0 + [snap_down [expr {$core_x1 - $bank_width - $core_x0}] 0.054]}]
set column_x [dict create west $core_x0 east $east_x]

foreach {side orient} $bank_columns {
    set x [dict get $column_x $side]
    for {set slot 0} {$slot < 4} {incr slot} {
        set inst [lindex $banks [expr {$side eq "west" ? $slot : $slot + 4}]]
        set y [expr {$column_y + $slot * ($bank_height + $bank_gap)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}

# KEEP-OUTS
foreach {side orient} $bank_columns {
    set x [dict get $column_x $side]
    set y0 [expr {$column_y - $macro_halo}]
    set y1 [expr {$column_y + $column_height + $macro_halo}]
    if {$side eq "west"} {
        set edge [expr {$x + $bank_width}]
        create_blockage -region [list $core_x0 $y0 [expr {$edge + $macro_halo}] $y1]
        create_blockage -region [list [expr {$edge + $macro_halo}] $y0 [expr {$edge + $macro_halo + $hold_band}] $y1] \
            -max_density $hold_band_density
    } else {
        set edge $x
        create_blockage -region [list [expr {$edge - $macro_halo}] $y0 $core_x1 $y1]
        create_blockage -region [list [expr {$edge - $macro_halo - $hold_band}] $y0 [expr {$edge - $macro_halo}] $y1] \
            -max_density $hold_band_density
    }
}
