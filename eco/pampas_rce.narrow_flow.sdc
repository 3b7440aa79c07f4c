# Pampas-RCE narrow top, additions of the layout flow

# After routing, sign-off's extraction put the narrow top's axi_clk registers
# 13 to 17 ps ahead of its clk registers, which the flow's estimates did not
# show, and crossings between the two clocks missed hold at FF by up to 14 ps.
# Repair their hold against 20 ps more uncertainty than sign-off's. These
# lines serve the layout only.
set_clock_uncertainty -hold 48 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 48 -from [get_clocks axi_clk] -to [get_clocks clk]

# The ECO builds the narrow partition's scan_en tree again, and it came out
# about 1.35 ns long, so that the top's part of scan_en (1.06 ns under the
# 2 ns bound of the base) left shift setup 73 ps short at the partitions' scan
# flops in flat timing. Bound the top's part to 1.55 ns from the mean clock
# arrival that its input delay starts at (about 0.68 ns), so that it gets
# about 0.85 ns. The partitions' views hold scan_en constant for setup, so
# the pins are named as path ends here. This line serves the layout only:
# sign-off and flat timing judge scan_en in shift.
set_max_delay 1550 -from [get_ports scan_en] -to [get_pins u_pipe*/scan_en]

# Flat timing takes the mean clock arrival over the partitions' registers as
# well, about 70 ps ahead of the egress registers' clock, and read 2.2 ps of
# setup short at egr6_result. Keep 15 ps more on the egress ports in the
# layout. This line serves the layout only.
set_output_delay {*}[at_mean_arrival clk] -max 330 [get_ports egr*]

# The port budgets count from the register nearest the mean clock arrival. In
# the narrow top that is an egress register of row 1, which shares its branch
# of the tree with the row's other egress registers, so that the timer credits
# up to 57 ps of common clock path on their hold at FF. Flat timing takes a
# partition register instead, which shares only the root, and read egr1_result
# 12.5 ps short of hold at FF. Hold the egress ports in the layout also
# against the control strip's reset register, which shares only the trunk with
# every row, and keep 20 ps more: with that reference the flow still read row
# 1 about 16 ps better than flat timing, and the routed repair keeps only 5 ps.
# The line adds a hold budget only: setup keeps the budget above. It serves
# the layout only.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_output_delay -20 -min -add_delay -clock clk \
    -reference_pin [get_pins {u_reset_strip.stage_q$_DFF_P_/CLK}] [get_ports egr*]
}
