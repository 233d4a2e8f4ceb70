# Skew between the clk and axi_aclk pins that the paths between the two clocks tolerate, at one corner (CORNER),
# timed on the parasitics that sign-off extracted (SPEF) with the SDC as sign-off reads it.
source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
open_stage_corners [list $corner]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SDC's pin skew budget is taken off the paths between the clocks again, so that each slack is the skew
# that the path tolerates on top of the specification's uncertainty (SETUP_UNCERTAINTY, HOLD_UNCERTAINTY).
foreach {from to} {clk axi_aclk axi_aclk clk} {
    set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY) -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) -from [get_clocks $from] -to [get_clocks $to]
}

# WORST PATH OF EACH KIND
proc worst {from to delay} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no $delay path from $from to $to"
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]
}

proc crossing_slacks {} {
    set slacks [dict create]
    foreach {from to} {clk axi_aclk axi_aclk clk} {
        foreach {check delay} {setup max hold min} {
            dict set slacks $from,$to,$check [worst $from $to $delay]
        }
    }
    return $slacks
}

# TOLERANCE
# With axi_aclk s later than clk, paths from clk gain s of setup and lose s of hold, and paths into clk the
# opposite. The late tolerance is the lesser of hold into axi_aclk and setup into clk, the early one the other pair.
set period [get_property [get_clocks clk] period]
set slacks [crossing_slacks]
dict for {key value} $slacks {
    lassign [split $key ,] from to check
    lassign $value slack endpoint startpoint
    puts [format "PIN_SKEW %s %.3f %s %s->%s slack %.1f ps from %s to %s" $corner $period $check $from $to $slack \
        $startpoint $endpoint]
}
set late [expr {min([lindex [dict get $slacks clk,axi_aclk,hold] 0], [lindex [dict get $slacks axi_aclk,clk,setup] 0])}]
set early [expr {min([lindex [dict get $slacks clk,axi_aclk,setup] 0], [lindex [dict get $slacks axi_aclk,clk,hold] 0])}]
puts [format "PIN_SKEW %s %.3f tolerated axi_aclk_late %.1f ps axi_aclk_early %.1f ps" $corner $period $late $early]

# CHECK OF LINEARITY
# Each tolerance, put on the later pin as source latency, must leave the worst crossing path at zero slack.
foreach {clock shift name} [list axi_aclk $late late clk $early early] {
    set_clock_latency -source $shift [get_clocks $clock]
    set shifted [crossing_slacks]
    set least [tcl::mathfunc::min {*}[lmap value [dict values $shifted] { lindex $value 0 }]]
    puts [format "PIN_SKEW %s %.3f shifted %s %.1f ps: worst crossing slack %.1f ps" $corner $period $name $shift $least]
    set_clock_latency -source 0 [get_clocks $clock]
}
