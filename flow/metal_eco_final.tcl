source $::env(FLOW_DIR)/common.tcl

# ECO DATABASE
# Read from the spliced DEF, which is the stage's layout as it stands.
read_lefs
read_def $::env(ECO_DEF)
define_corners {*}$repair_corners
foreach corner $repair_corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    if {[info exists ::env(BLOCK_LIBS_$corner)]} {
        foreach lib $::env(BLOCK_LIBS_$corner) { read_liberty -corner $corner $lib }
    }
}
set block [ord::get_db_block]

# The DEF carries no dont_touch, so the spares and the revision ties get it back for the next change.
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [string match u_axi.u_revision.g_bit* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match u_axi.u_revision.g_bit* [[$iterm getInst] getName]]} {
            $net setDoNotTouch 1
        }
    }
}
write_db metal_eco.odb
write_verilog metal_eco.v

# ROUTER VIOLATIONS
set_thread_count $::env(THREADS)
set violations [count_route_violations eco_violations.rpt]

# WIRE OF THE CHANGED NETS
set stream [open $::env(ECO_NETS)]
set eco_nets [split [string trim [read $stream]] "\n"]
close $stream
set wire_total 0.0
set wire_lines {}
foreach name $eco_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
    set wire_total [expr {$wire_total + $length}]
    lappend wire_lines [format "wire %s %.2f um, %d pins" $name $length [expr {[$net getITermCount] + [$net getBTermCount]}]]
}

# EXTRACTED TIMING
set ::clock_tree_built 1
read_constraints
extract_for_timing $platform/rcx_patterns.rules
read_port_budgets
extract_for_timing $platform/rcx_patterns.rules
write_spef metal_eco.spef
source $::env(FLOW_DIR)/clock_figures.tcl
write_stage_report metal_eco $repair_corners [concat [list [format "eco_wire_um %.2f" $wire_total] \
    "drc $violations" "spares $spares"] $wire_lines [clock_figures $repair_corners]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > timing_hold.rpt
report_checks -path_delay max -through [get_nets $eco_nets] -fields {slew cap fanout} > timing_eco_setup.rpt
report_checks -path_delay min -through [get_nets $eco_nets] -fields {slew cap fanout} > timing_eco_hold.rpt
puts "METAL ECO router violations $violations, changed wire [format %.2f $wire_total] um"
