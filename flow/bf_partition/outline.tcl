# The outline was fixed at RTL freeze (82.08 x 181.44 um) and holds for every grade, since the top's floorplan and
# the locked die-area goals rest on it. The cells must fill the core within the utilization band; a netlist that
# falls outside stops here, before any stage is built on it.
set die_width [lindex $die_size 0]
set die_height [lindex $die_size 1]
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
set start_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "FLOORPLAN utilization at the start %.1f%% (band %.0f%% +/- %.0f)" \
    [expr {100 * $start_utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($start_utilization - $core_utilization) > $utilization_tolerance} {
    error [format "utilization %.1f%% at the start is outside %.0f%% +/- %.0f" [expr {100 * $start_utilization}] \
        [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
}

# Both bank columns with their bands need rows of at least row_min_width between them.
set bank [[ord::get_db] findMaster $bank_master]
set needed [expr {2 * ([microns [$bank getWidth]] + $macro_halo + $hold_band) + $row_min_width + 2 * $core_margin}]
if {$die_width < $needed} {
    error "die width $die_width um is under the $needed um that the bank columns need"
}
