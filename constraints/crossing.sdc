# CLOCK CROSSING
# The chip brings clk and axi_aclk to their pins from one source within 20 ps of each other, either way, the pin
# skew budget of the integration notes (section Clocks). Paths between the two clocks carry that budget on top of
# the clocks' own 25 ps of setup and 10 ps of hold uncertainty, so the layout holds for any pin skew within it.
set_clock_uncertainty -setup 45 -from [get_clocks clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -setup 45 -from [get_clocks axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -hold 30 -from [get_clocks axi_aclk] -to [get_clocks clk]
