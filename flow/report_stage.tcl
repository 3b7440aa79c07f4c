# Timing report of one stage at every corner

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Take sign-off's view of the final stage, extracted wires once routed,
# global routes or estimates before. The timer sees extracted wires only once
# they are read back from SPEF.
if {$stage eq "6_final"} {
  source [file join [file dirname [info script]] signoff_view.tcl]
  signoff_view::load
} elseif {[string match 6_* $stage] || [string match 5_2* $stage] || $stage eq "5_route"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) ${stage}_report.spef]
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

# Write the slack of each corner
set report [file join $::env(REPORTS_DIR) ${stage}_summary.txt]
set out [open $report w]
puts $out "design          [$block getName] ($::env(FLOW_VARIANT)) $stage"
foreach scene [sta::scenes] {
  set name [$scene name]
  foreach {side label} {max setup min hold} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $out [format "%-6s %-5s wns_ps %8.1f  tns_ps %10.1f" $name $label $wns $tns]
  }
}
puts $out "failing_setup   [sta::endpoint_violation_count max]"
puts $out "failing_hold    [sta::endpoint_violation_count min]"
puts $out "cells           $cells"
puts $out "hold_buffers    $hold_buffers"
puts $out [format "cell_area_um2   %.1f" $cell_area]
close $out
puts [exec cat $report]

# Keep the tree and the worst paths of each corner
set paths [file join $::env(REPORTS_DIR) ${stage}_paths.txt]
report_clock_skew -setup > $paths
report_clock_skew -hold >> $paths
foreach scene [sta::scenes] {
  report_clock_latency -scenes [$scene name] >> $paths
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
puts "report: $report and $paths"
