# Pampas-RCE top, scan shift mode

# shift clocks, both at 5 ns on their ports
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name axi_clk -period 5000 -waveform {0 2500} [get_ports axi_clk]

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

# port environment, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 320 [current_design]

# budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Time scan_en as a port, not as a constant, so that setup and hold from its
# pin to every scan flop and clock gate are checked. Chains get half the shift
# period on each side of the block. Chain 55 holds the axi_clk flops, so its
# ports go with axi_clk below, as in the functional mode.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 55} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 2500 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 2500 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

# Functional ports keep their functional budgets on the shift clocks.
set_input_delay {*}$outside -max 280 [get_ports ing*]
set_input_delay {*}$outside -min 0 [get_ports ing*]
set_output_delay {*}$outside -max 315 [get_ports egr*]
set_output_delay {*}$outside -min 0 [get_ports egr*]
set_input_delay {*}$outside -max 350 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 700 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$outside -max 700 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$outside -max 700 [get_ports irq]
set_output_delay {*}$outside -min 0 [get_ports irq]
set_input_delay {*}$outside -max 700 [get_ports axi_rst_n]
set_input_delay {*}$outside -min 0 [get_ports axi_rst_n]
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[55]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[55]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[55]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[55]}]
