# Layout flow additions to the functional constraints

# The flow repairs one mode, the functional one. Leave scan_en free there, with
# the shift mode's minimum input delay, so that the repair also sees hold from
# scan_en to every scan flop and clock gate, which sign-off times in shift.
# Setup from scan_en is judged in shift alone, at 5 ns, so it is left out here.
# These lines serve the layout only: sign-off holds scan_en at 0 in func.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
