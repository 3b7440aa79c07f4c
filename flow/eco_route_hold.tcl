# ECO on the routed database: hold repair in sign-off's view
#
# Hold repair behind the tree works on estimated wires. At the top the clock
# wiring is long, and a register's routed arrival can move by some 20 ps from
# its estimate, more than the repair's margin, so that a port path that met
# hold after the tree misses it once routed. This stage times the routed
# database as sign-off does (its extraction at both corners, the constraints
# read again on the routed tree), repairs every endpoint whose hold at either
# corner is below the margin, places the new cells without moving any other,
# destroys the wires of every net that a new cell touches, and routes those
# nets again in an incremental global and detailed route. It writes
# 5_route_eco.odb only where it changed something; the report says what it
# found and did in either case.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] signoff_view.tcl]

namespace eval route_eco {}

proc route_eco::failing {margin} {
  return [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
}

proc route_eco::worst {path_delay} {
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "route eco: no $path_delay path"
  }
  return [get_property [lindex $ends 0] slack]
}

set margin $::env(ROUTE_ECO_HOLD_MARGIN_PS)
set report_file [file join $::env(REPORTS_DIR) 5_route_eco.txt]
set eco_odb [file join $::env(RESULTS_DIR) 5_route_eco.odb]
file delete -force $eco_odb

# New nets are estimated from placement, the others keep the extraction
estimate_parasitics -placement
signoff_view::load

set setup_before [route_eco::worst max]
set hold_before [route_eco::worst min]
set ends [route_eco::failing $margin]
set out [open $report_file w]
puts $out "ECO on the routed database: hold below $margin ps at either corner, in sign-off's view"
puts $out [format "endpoints below the margin  %d" [llength $ends]]
foreach end $ends {
  puts $out [format "  %-60s %7.1f ps" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
if {[llength $ends] == 0} {
  puts $out [format "setup WNS %.1f ps, hold WNS %.1f ps: nothing to do" $setup_before $hold_before]
  close $out
  puts "route eco: no hold endpoint below $margin ps; the routed database stays as it is"
  exit
}

# Every cell that is placed now stays where it is
set block [ord::get_db_block]
remove_fillers
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}

# Global routes of the whole design, so that the incremental route has them
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file [file join $::env(REPORTS_DIR) 5_route_eco_congestion.rpt]
global_route -start_incremental

# Hold repair with the delay cells that the tree's hold pass used
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing -hold -hold_margin $margin -max_buffer_percent 100 -verbose
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  set_dont_use $::env(HOLD_DELAY_CELLS)
}

# Place the new cells only, and take the wires off every net they touch
set new {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $status $name]} {
    lappend new $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {[llength $new] == 0} {
  close $out
  error "route eco: hold repair added no cell for [llength $ends] endpoints"
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED" \
        && [dict get $status $name] ne "LOCKED"} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose
set touched {}
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) 5_route_eco_congestion_end.rpt]

# Detailed routing of the nets without wires, as the routing stage runs it
set droute_args [list -output_drc [file join $::env(REPORTS_DIR) 5_route_eco_drc.rpt] -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend droute_args -or_seed $::env(OR_SEED)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend droute_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$droute_args

# Fill and supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The estimate after routing, for the record: the extraction that follows decides
estimate_parasitics -placement
signoff_view::load
set setup_after [route_eco::worst max]
set hold_after [route_eco::worst min]
puts $out [format "cells added                 %d, on %d nets" [llength $new] [dict size $touched]]
foreach inst $new {
  puts $out [format "  %-40s %s" [$inst getName] [[$inst getMaster] getName]]
}
puts $out [format "setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps (new nets on placement estimates)" \
  $setup_before $setup_after $hold_before $hold_after]
close $out
orfs_write_db $eco_odb
puts [format "route eco: %d cells added for %d endpoints; hold WNS %.1f -> %.1f ps; %s" \
  [llength $new] [llength $ends] $hold_before $hold_after $report_file]
