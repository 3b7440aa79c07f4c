# Setup repair after placement

# Keep the cell bans: this session has not read them yet
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup only: clocks are still ideal, so hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
