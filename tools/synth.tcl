# Synthesis of one level

# Inputs come from tools.mk through the environment.
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set sdc_file $::env(SYNTH_SDC)
file mkdir $out_dir

# read Liberty, kit cells first and macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the RTL by name and polarity, so that the sign-off
# register-by-register checks can pair them and the flow can swap each flop
# for its scan twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[llength $::env(SYNTH_RESETS)]} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# read the RTL, hardened levels below this one as black boxes
set blackbox_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

# keep the clock gates of the RTL, also those held open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Keep the inner stages beside the netlist; they guide the equivalence check.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v

# write reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -format full > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
write_register_record -flat $out_dir/registers.tsv
