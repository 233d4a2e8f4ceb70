# PARTITION SUPPLY PINS
# Sign-off feeds each of a partition's M6 supply pins at its middle, so the top brings an M7 pair down
# beside the middle of every pin and an M8 pair over every pin row. Each pair is laid ground first.
set partition [lindex [instances_of $partition_master] 0]
if {[$partition getOrient] ne "R0"} { error "[$partition getName] is not placed R0" }
lassign [$partition getLocation] partition_x0 partition_y0
proc lowest_pin_box {master net layer} {
    set lowest ""
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            if {$lowest eq "" || [$box yMin] < [$lowest yMin]} { set lowest $box }
        }
    }
    if {$lowest eq ""} { error "$net of [$master getName] has no pin on $layer" }
    return $lowest
}
set vdd_pin [lowest_pin_box [$partition getMaster] VDD M6]
set vss_pin [lowest_pin_box [$partition getMaster] VSS M6]
set pin_middle_x [microns [expr {([$vdd_pin xMin] + [$vdd_pin xMax]) / 2}]]
set pin_row_y [microns [expr {$partition_y0 + ([$vdd_pin yMin] + [$vdd_pin yMax] + [$vss_pin yMin] + [$vss_pin yMax]) / 4}]]

set m7_pair [expr {[dict get $strap_partition_m7 width] + [dict get $strap_partition_m7 spacing]}]
set m7_offset [expr {$pin_middle_x - $m7_pair / 2}]
set m8_pair [expr {[dict get $strap_m8 width] + [dict get $strap_m8 spacing]}]
lassign [core_box] core_x0 core_y0
set m8_offset [expr {fmod($pin_row_y - $m8_pair / 2 - $core_y0, [dict get $strap_m8 pitch])}]
puts [format "PDN partition pin rows at y %.3f + k * %.1f um; M8 offset %.3f um, M7 offset %.3f um in the partition" \
    $pin_row_y [dict get $strap_m8 pitch] $m8_offset $m7_offset]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[strap_options $strap_m7]
add_pdn_stripe -grid core -layer M8 {*}[strap_options $strap_m8] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 {*}[strap_options $strap_m9]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the V6 and V8 spacing rules, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
define_pdn_grid -macro -name partitions -cells $partition_master -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 {*}[strap_options $strap_partition_m7] -offset $m7_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# TABLE GRIDS
define_pdn_grid -macro -name tables -cells $table_master -voltage_domains CORE
add_pdn_stripe -grid tables -layer M5 {*}[strap_options $strap_bank]
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
