# Pampas-RCE top, additions of the layout flow

# The flow repairs one mode, the functional one. Leave scan_en free there, with
# the shift mode's minimum input delay, so that the repair also sees hold from
# scan_en to every scan flop and clock gate, which sign-off times in shift.
# Setup from scan_en is judged in shift, where it has 2.5 ns after its input
# delay. Its net spans the whole top, so bound it here at 2 ns instead of the
# 700 ps period: the repair then buffers it without chasing a cycle of clk.
# These lines serve the layout only: sign-off holds scan_en at 0 in func.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_max_delay 2000 -from [get_ports scan_en]

# The partitions' own scan_en trees come out 0.9 to 1.5 ns long, so the 2 ns
# bound left shift setup at their scan flops 73 ps (narrow top) and 444 ps
# (base top) short in flat timing. Bound the top's part to 1.55 ns from the
# mean clock arrival that its input delay starts at (about 0.68 ns), so that
# it gets about 0.85 ns. The partitions' views hold scan_en constant for
# setup, so their pins are named as path ends here. This line serves the
# layout only: sign-off and flat timing judge scan_en in shift.
set_max_delay 1550 -from [get_ports scan_en] -to [get_pins u_pipe*/scan_en]

# The port budgets count from the register nearest the mean clock arrival.
# In a routed top that can be an egress register, which shares its branch of
# the tree with the other egress registers of its row, so that the timer
# credits up to 57 ps of common clock path on their hold at FF. Flat timing
# takes a partition register instead, which shares only the root, and read
# 12.5 ps (narrow top, row 1) and 9.4 ps (base top, row 5) short of hold at
# FF. Hold the egress ports in the layout also against the control strip's
# reset register, which shares only the trunk with every row, and keep 20 ps
# more: with that reference the flow still read row 1 of the narrow top about
# 16 ps better than flat timing, and the routed repair keeps only 5 ps. The
# line adds a hold budget only, and it serves the layout only.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_output_delay -20 -min -add_delay -clock clk \
    -reference_pin [get_pins {u_reset_strip.stage_q$_DFF_P_/CLK}] [get_ports egr*]
}
