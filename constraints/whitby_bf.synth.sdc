source [file join [file dirname [info script]] whitby_bf.func.sdc]

# RESET PINS
# Synthesis cuts test_mode's case analysis only at the port, so it still times the reset pins through the
# synchronisers' bypass into every reset register, a path that the router and sign-off find false in this mode.
# Its layout estimate charged that path a whole clk period where the axi_aresetn tree turns to clk registers
# (830 ps from the pin to u_status.drop_count[0]), and relaxed the clock. Release 1.2's routed top times the
# same path at 236 ps with test_mode left free. Left with the bypass cut, the reset pins reach only the first
# synchroniser stages by a bare wire, which the layout still bounds by the func mode's set_max_delay.
# The estimate takes only a false path from the whole port: one through the bypass or to the registers left it as it was.
set_false_path -setup -from [get_ports {rst_n axi_aresetn}]

# CORE RESET AHEAD
# The core synchroniser's falling-edge second stage reaches the AXI4-Lite block's registers in half a clk
# period, from the west column, where the clk tree ends up to 90 ps after the axi_aclk registers (run ck1).
# Synthesis times clocks as ideal, so the path takes that skew here as uncertainty, and the reset's view enters
# the block's next-state logic last.
set_clock_uncertainty -setup 135 -fall_from [get_clocks clk] -rise_to [get_clocks axi_aclk]
