# Pampas-RCE top, functional mode

# clocks
create_clock -name clk -period 700 -waveform {0 350} [get_ports clk]
create_clock -name axi_clk -period 1400 -waveform {0 700} [get_ports axi_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The integration notes bound the skew between the clk and axi_clk ports to
# 20 ps. Both clocks start at their ports at time zero, so on-chip variation
# covers only the trees inside the block: add the port skew to the setup and
# hold uncertainty of every path between the two clocks.
set_clock_uncertainty -setup 41 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 41 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical timing view, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan shift is timed in the shift mode. Hold the shift enable at 0 here, as
# it is in functional operation.
set_case_analysis 0 [get_ports scan_en]

# port environment, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 320 [current_design]

# budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# core clock: ingress, egress, reset
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 280 [get_ports ing*]
set_input_delay {*}$outside -min 0 [get_ports ing*]
set_output_delay {*}$outside -max 315 [get_ports egr*]
set_output_delay {*}$outside -min 0 [get_ports egr*]
set_input_delay {*}$outside -max 350 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports carry nothing while scan_en is held, and are timed in shift.
# They get a tenth of the period here, so that nothing is unconstrained.
# Chain 55 holds the axi_clk flops, so its ports go with axi_clk below.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 55} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 70 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 70 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

# The chains run from the south pins to the first and last flop of each chain,
# up to a partition 1 mm away, which no single cycle covers. With scan_en held
# at 0 no flop takes SI, and scan_out is read only in shift (see the
# integration notes), so setup on these paths carries nothing in func. The
# equivalence proof of the final netlist with scan_en at 0, against an RTL that
# never reads scan_in, shows that scan_in changes no state or output here.
# Hold stays checked, and shift times both.
set_false_path -setup -from $clk_scan_in
set_false_path -setup -to $clk_scan_out

# AXI4-Lite clock: register interface, interrupt, reset
set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 700 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$outside -max 700 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$outside -max 700 [get_ports irq]
set_output_delay {*}$outside -min 0 [get_ports irq]
set_input_delay {*}$outside -max 700 [get_ports axi_rst_n]
set_input_delay {*}$outside -min 0 [get_ports axi_rst_n]

# The axi_clk chain lies in the south strip beside its pins, so it keeps its
# tenth of the clk period in full.
set_input_delay {*}$outside -max 70 [get_ports {scan_in[55]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[55]}]
set_output_delay {*}$outside -max 70 [get_ports {scan_out[55]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[55]}]
