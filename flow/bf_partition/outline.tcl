# Core at the target utilization and aspect ratio, die snapped outwards
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]
set die_width [snap_up [expr {$core_width + 2 * $core_margin}] $die_step_x]
set die_height [snap_up [expr {$core_height + 2 * $core_margin}] $die_step_y]

# Both bank columns with their bands need rows of at least row_min_width between them.
set bank [[ord::get_db] findMaster $bank_master]
set needed [expr {2 * ([microns [$bank getWidth]] + $macro_halo + $hold_band) + $row_min_width + 2 * $core_margin}]
if {$die_width < $needed} {
    error "die width $die_width um is under the $needed um that the bank columns need"
}
