lassign [die_box] die_x0 die_y0 die_x1 die_y1
set block [ord::get_db_block]

# Clock under the gap between the two middle partitions, on an M5 track
set left [[$block findInst [lindex $partition_instances 1]] getBBox]
set right [[$block findInst [lindex $partition_instances 2]] getBBox]
set gap [expr {([microns [$left xMax]] + [microns [$right xMin]]) / 2}]
set clock_x [expr {0.012 + [snap_down [expr {$gap - 0.012}] 0.048]}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x $die_y0] -force_to_die_boundary
lappend hand_placed clk

# Sample elements over the partitions that serve them, in element order from west to east
set element 0
foreach name $partition_instances {
    set box [[$block findInst $name] getBBox]
    set x0 [microns [$box xMin]]
    set step [expr {[microns [$box dx]] / $sample_elements_per_partition}]
    for {set slot 0} {$slot < $sample_elements_per_partition} {incr slot} {
        set bits {}
        for {set bit 0} {$bit < $sample_element_bits} {incr bit} {
            lappend bits "smp_data\[[expr {$element * $sample_element_bits + $bit}]\]"
        }
        set begin [expr {$x0 + $slot * $step + 0.1}]
        set end [expr {$x0 + ($slot + 1) * $step - 0.1}]
        set_io_pin_constraint -pin_names $bits -region [format "top:%.3f-%.3f" $begin $end]
        lappend hand_placed {*}$bits
        incr element
    }
}
