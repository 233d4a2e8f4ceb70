source $::env(FLOW_DIR)/common.tcl
read_lefs
read_def $::env(DEF)

# Die at about 2000 pixels on its longer side
lassign [die_box] x0 y0 x1 y1
set resolution [expr {max($x1 - $x0, $y1 - $y0) / 2000.0}]
save_image -resolution $resolution $::env(IMAGE)
