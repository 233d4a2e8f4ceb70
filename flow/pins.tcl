source $::env(FLOW_DIR)/common.tcl
open_stage SS

# PIN SIDES
set block [ord::get_db_block]
set names [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]]
set side_ports [dict create]
set assigned [dict create]
dict for {side patterns} $pin_sides {
    set ports {}
    foreach name $names {
        if {[dict exists $assigned $name]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend ports $name
                dict set assigned $name $side
                break
            }
        }
    }
    dict set side_ports $side $ports
}
set missing [lmap name $names { expr {[dict exists $assigned $name] ? [continue] : $name} }]
if {[llength $missing]} {
    error "ports on no side: $missing"
}

# FIXED AND GROUPED PINS
set hand_placed {}
source $::env(FLOW_DIR)/$level/pins.tcl

# REMAINING PINS BY EDGE
set edges {north top south bottom west left east right}
dict for {side ports} $side_ports {
    set free [lmap name $ports { expr {$name in $hand_placed ? [continue] : $name} }]
    if {[llength $free]} {
        set_io_pin_constraint -pin_names $free -region [dict get $edges $side]:*
    }
}
place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout \
    -min_distance 2 -min_distance_in_tracks

save_stage pins
