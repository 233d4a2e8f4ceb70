# ARGUMENTS
set options [dict create -threads 4 -effort medium -macros {} -lefs {} -rc {} -figures {} -dont_use {} \
    -blackboxes {} -sdc_dir {} -slvt_max 25]
foreach {name value} $argv {
    if {![dict exists $options $name] && $name ni {-top -out -libs -sdc -files}} {
        error "synth.tcl: unknown option $name"
    }
    dict set options $name $value
}
foreach name {-top -out -libs -sdc -files} {
    if {![dict exists $options $name]} {
        error "synth.tcl: $name is missing"
    }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

# LIBRARIES
# Standard cells come first, since the first library sets the time unit (ps), and the macros' views (ns) last.
read_liberty {*}[dict get $options -libs]
if {[llength [dict get $options -macros]]} {
    read_liberty {*}[dict get $options -macros]
}
if {[llength [dict get $options -dont_use]]} {
    set_dont_use [dict get $options -dont_use]
}
if {[llength [dict get $options -lefs]]} {
    read_lef {*}[dict get $options -lefs]
}
if {[dict get $options -rc] ne ""} {
    flow_source [dict get $options -rc]
}
set_thread_count [dict get $options -threads]

# LAYOUT ESTIMATE
if {[llength [dict get $options -figures]]} {
    set_layout_estimate -figures [dict get $options -figures]
}

# DESIGN
set rtl_options [list -top $top]
foreach module [dict get $options -blackboxes] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[dict get $options -files]

# REGISTERS
# Registers keep their names and polarity and are never merged, so that the register-level checks against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
set sdc_options {}
if {[dict get $options -sdc_dir] ne ""} {
    lappend sdc_options -read_dir [dict get $options -sdc_dir]
}
read_sdc {*}$sdc_options [dict get $options -sdc]

# Port budgets count from the registers' mean clock arrival, so ports must not be charged with the estimated depth of the tree.
set_clock_latency 0 [all_clocks]

# INSTANTIATED CELLS
# A clock gate whose enable is constant would be removed, and the revision's tie cells would be folded into
# the read logic, so every instantiated gate and tie cell is held as written.
set held_cells {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && ([string match ICG* [get_name $master]] || [string match TIE* [get_name $master]])} {
        lappend held_cells $cell
    }
}
if {[llength $held_cells]} {
    set_dont_touch $held_cells
}

# SYNTHESIS
synthesize -effort [dict get $options -effort] -stages [file join $out stages]

# REPORTS
report_results > [file join $out results.rpt]
report_estimate > [file join $out estimate.rpt]
report_checks -path_count 20 > [file join $out checks.rpt]
report_cell_usage -flat > [file join $out cells.rpt]
write_register_record [file join $out registers.tsv]

# THRESHOLD VOLTAGE MIX
set flavours [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach cell [get_cells -hierarchical *] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr flavours other
    }
    incr total
}
set slvt_share [expr {$total ? 100.0 * [dict get $flavours SL] / $total : 0.0}]
set summary [open [file join $out vt.rpt] w]
puts $summary [format "%-6s %8s %7s" flavour cells share]
dict for {flavour count} $flavours {
    puts $summary [format "%-6s %8d %6.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts $summary [format "%-6s %8d" total $total]
close $summary

# The netlist is withheld when SLVT cells pass their share, so that make runs the step again.
if {$slvt_share > [dict get $options -slvt_max]} {
    error [format "synth.tcl: SLVT cells are %.1f%% of %d, over %s%%; raise leak_price in the figures" \
        $slvt_share $total [dict get $options -slvt_max]]
}

# NETLIST
write_netlist [file join $out synth.v]
