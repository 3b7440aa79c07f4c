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
