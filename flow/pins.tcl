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

# FROZEN PINS
# A level with a pin table keeps every signal pin where the table puts it: the positions that the released
# interface was placed against, so that a new netlist moves no pin. The plan's own rules (clock under the gap,
# sample elements over their partitions, sides and layers) are held by the floorplan check.
proc read_pin_table {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set header {pin layer x_um y_um width_um height_um status}
    set table [dict create]
    set seen_header 0
    foreach line $lines {
        if {[string match "#*" $line]} continue
        set fields [split $line "\t"]
        if {!$seen_header} {
            if {$fields ne $header} { error "$path: header '$line', expected '[join $header \t]'" }
            set seen_header 1
            continue
        }
        if {[llength $fields] != 7 || [lindex $fields 6] ni {PLACED FIXED}} {
            error "$path: not a pin line: $line"
        }
        if {[dict exists $table [lindex $fields 0]]} { error "$path: pin [lindex $fields 0] listed twice" }
        dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
    if {!$seen_header} { error "$path: no header line" }
    return $table
}

if {[info exists pin_table]} {
    set table [read_pin_table $::env(FLOW_DIR)/$level/$pin_table]
    set unlisted [lmap name $names { expr {[dict exists $table $name] ? [continue] : $name} }]
    set unknown [lmap name [dict keys $table] { expr {$name in $names ? [continue] : $name} }]
    if {[llength $unlisted] || [llength $unknown]} {
        error "pin table $pin_table: ports not in the table: $unlisted; table pins that are no port: $unknown"
    }
    foreach name $names {
        lassign [dict get $table $name] layer x y width height status
        set options [list -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]]
        if {$status eq "PLACED"} { lappend options -placed_status }
        place_pin {*}$options
    }
    puts "PINS [llength $names] pins from $pin_table"
} else {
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
}

save_stage pins
