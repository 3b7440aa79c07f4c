# Timing repair behind the clock tree

# Even out a level's own clock trunk against the leaf trees, before the port
# budgets take their mean arrival
if {[namespace exists ::trunk]} {
  trunk::balance
}

# Read the constraints again with the tree marked as built, so that every port
# budget counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A level may clock its rule macros ahead of its registers, by an offset found
# from the S3 and S4 slack (macro_offset.tcl)
if {[env_var_exists_and_non_empty RULE_MACRO_OFFSET_PS]} {
  source [file join [file dirname [info script]] macro_offset.tcl]
  macro_offset::apply $::env(RULE_MACRO_MASTER) $::env(RULE_MACRO_OFFSET_PS) \
    $::env(RULE_MACRO_OFFSET_LEVELS) $::env(RULE_MACRO_OFFSET_TOLERANCE_PS) \
    $::env(RULE_MACRO_LEAF_CELLS) [file join $::env(REPORTS_DIR) 4_cts_macro_offset.txt]
}

# Report the tree
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Repair setup and hold at both corners, then legalize. A level may let hold
# repair add more buffers than the repair's own share.
set repair_args {}
if {[env_var_exists_and_non_empty HOLD_BUFFER_PERCENT]} {
  lappend repair_args -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}

# A level may free delay cells that the platform bans, for hold repair only.
# Setup and slew go first with the bans in place: with the delay cells free,
# the repair also buffered long wires with them, and the top's scan_out nets
# from the north partitions took 2.3 ns of HB1 chains and missed setup in
# shift by 119 ps in flat timing.
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  repair_timing_helper -setup {*}$repair_args
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing_helper -hold {*}$repair_args
  set_dont_use $::env(HOLD_DELAY_CELLS)
} else {
  repair_timing_helper {*}$repair_args
}
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Report the tree against the level's own limits, or the report's defaults
source [file join [file dirname [info script]] clock_report.tcl]
set clock_limits $clocks::default_limits
if {[env_var_exists_and_non_empty CLOCK_LIMITS]} {
  set clock_limits $::env(CLOCK_LIMITS)
}
clocks::report {*}$clock_limits -file [file join $::env(REPORTS_DIR) 4_cts_clocks.txt]
