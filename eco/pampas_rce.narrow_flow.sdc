# Pampas-RCE narrow top, additions of the layout flow

# After routing, sign-off's extraction put the narrow top's axi_clk registers
# 13 to 17 ps ahead of its clk registers, which the flow's estimates did not
# show, and crossings between the two clocks missed hold at FF by up to 14 ps.
# Repair their hold against 20 ps more uncertainty than sign-off's. These
# lines serve the layout only.
set_clock_uncertainty -hold 48 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 48 -from [get_clocks axi_clk] -to [get_clocks clk]

# Flat timing takes the mean clock arrival over the partitions' registers as
# well, about 70 ps ahead of the egress registers' clock, and read 2.2 ps of
# setup short at egr6_result. Keep 15 ps more on the egress ports in the
# layout. This line serves the layout only.
set_output_delay {*}[at_mean_arrival clk] -max 330 [get_ports egr*]
