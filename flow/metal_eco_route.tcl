source $::env(FLOW_DIR)/common.tcl

# ROUTING SESSION
# The router moves neighbours and clock trunks to make way for new wires, whatever their wire type, so
# this session holds every other net as special wiring, which it leaves alone. It reads the DEF, since
# the routed database stalls the router once its nets are made special.
read_lefs
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

set stream [open $::env(ECO_NETS)]
set eco_nets [dict create]
foreach name [split [string trim [read $stream]] "\n"] { dict set eco_nets $name 1 }
close $stream

# HELD NETS
set start [clock milliseconds]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "METAL ECO held $held nets as special wiring, $shapes shapes, [expr {[clock milliseconds] - $start}] ms"

# ROUTE THE CHANGED NETS
set_routing_layers \
    -signal $min_routing_layer-$top_routing_layer \
    -clock $min_clock_layer-$top_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$top_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
set start [clock milliseconds]
global_route -verbose
detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $top_routing_layer \
    -output_drc eco_route_violations.rpt \
    -verbose 1
puts "METAL ECO route [expr {[clock milliseconds] - $start}] ms"
write_def routed.def
