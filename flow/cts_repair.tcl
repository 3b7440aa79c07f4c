# Timing repair behind the clock tree

# Read the constraints again with the tree marked as built, so that every port
# budget counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
