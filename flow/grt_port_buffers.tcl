# Input port buffers after global routing

# The timing repair after global routing removes buffers, a port's own among
# them: on the base top it left ing4_valid driving an AND gate and a hold
# buffer directly. Put such buffers back and route the changed nets again.
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_port_buffers.rpt]

# Report timing with the buffers back
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
