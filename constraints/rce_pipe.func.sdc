# rce_pipe partition, functional mode

# clock
create_clock -name clk -period 700 -waveform {0 350} [get_ports clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Every input, the clock too, is driven as at the top. Write the timing views
# from a copy without the driving cell, which would otherwise count into
# every arc of the views.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 320 [current_design]

# budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every partition port is registered next to its pin on both sides of the
# boundary, so the period is split evenly between the partition and the top.
set partition_inputs [get_ports -filter "direction == input" {rst_n in_* tbl_* cfg_*}]
set partition_outputs [get_ports -filter "direction == output" {out_* tbl_* err_*}]
set_input_delay {*}$outside -max 350 $partition_inputs
set_input_delay {*}$outside -min 0 $partition_inputs
set_output_delay {*}$outside -max 350 $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs

# Scan ports carry nothing while scan_en is held, and are timed in shift.
# They get the same budget, so that no path is left unconstrained.
set_input_delay {*}$outside -max 350 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 350 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
