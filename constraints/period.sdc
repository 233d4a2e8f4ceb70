# CLOCK PERIOD
# Both grades are built and timed from the same constraints. One number sets them: the period of clk in ps,
# from the Tcl variable CLK_PERIOD_PS, else from the environment variable of that name, else 740.7 ps
# (1.35 GHz, the specification's clock). The grade of release 1.2 is 666.667 ps (1.5 GHz).
# axi_aclk comes from the same source at half the rate, so its period is exactly twice that number.
if {[info exists ::CLK_PERIOD_PS]} {
    set clk_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 740.7
}
if {![string is double -strict $clk_period] || $clk_period <= 0} {
    error "CLK_PERIOD_PS is not a period in ps: '$clk_period'"
}
set axi_period [expr {2.0 * $clk_period}]
