# Clock at the middle of the south edge, on an M5 track
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set clock_x [expr {0.012 + [snap_down [expr {($die_x0 + $die_x1) / 2 - 0.012}] 0.048]}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x $die_y0] -force_to_die_boundary
lappend hand_placed clk
