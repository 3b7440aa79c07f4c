# Placement report at the slow corner and placed DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Write the DEF for the early checks and the pictures
write_def $::env(PLACED_DEF)
puts "def: $::env(PLACED_DEF)"

estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) place_summary.txt]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells by kind, leaving out taps and fill
set cells 0
set cell_area 0.0
set slvt 0
set flops 0
set scan_flops 0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match DFF* $name]} {
    incr flops
  }
  if {[string match SDF* $name]} {
    incr scan_flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]

# Gather the worst setup figures
set wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set violators [sta::endpoint_violation_count max]

set out [open $report w]
puts $out "design          [$block getName] ($::env(FLOW_VARIANT))"
puts $out "corner          $::env(CORNER)"
puts $out [format "wns_ps          %.1f" $wns]
puts $out [format "tns_ps          %.1f" $tns]
puts $out "failing_ends    $violators"
puts $out "cells           $cells"
puts $out "flops           $flops"
puts $out "scan_flops      $scan_flops"
puts $out [format "cell_area_um2   %.1f" $cell_area]
puts $out [format "macro_area_um2  %.1f" $macro_area]
puts $out [format "core_area_um2   %.1f" $core_area]
puts $out [format "utilization_pct %.2f" $utilization]
puts $out [format "slvt_pct        %.2f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
close $out
puts [exec cat $report]

# Keep the worst paths for the RTL owners
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > [file join $::env(REPORTS_DIR) place_paths.txt]
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > [file join $::env(REPORTS_DIR) place_ends.txt]
