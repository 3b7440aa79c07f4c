# Pampas-RCE narrow top, additions of the layout flow

# After routing, sign-off's extraction put the narrow top's axi_clk registers
# 13 to 17 ps ahead of its clk registers, which the flow's estimates did not
# show, and crossings between the two clocks missed hold at FF by up to 14 ps.
# Repair their hold against 20 ps more uncertainty than sign-off's. These
# lines serve the layout only.
set_clock_uncertainty -hold 48 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 48 -from [get_clocks axi_clk] -to [get_clocks clk]
