# Abstract of the partition, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl

# Stage to abstract: the placement unless ABSTRACT_STAGE names a later one
set stage 3_place
if {[env_var_exists_and_non_empty ABSTRACT_STAGE]} {
  set stage $::env(ABSTRACT_STAGE)
}
set built [expr {$stage ne "3_place"}]

# Drop the input drivers: the timing model would count the clock port's driver
# into every arc, so that the top would read hold at the block too well.
set sdc_in [open [file join $::env(RESULTS_DIR) $stage.sdc]]
set text [string map [list "\\\n" " "] [read $sdc_in]]
close $sdc_in
set sdc_out [open [file join $::env(RESULTS_DIR) $stage.abstract.sdc] w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out

load_design $stage.odb $stage.abstract.sdc

# Time the built tree on extracted wires once routed, on estimates before
if {$built} {
  set_propagated_clock [all_clocks]
}
# The timer sees extracted wires only once they are read back from SPEF
if {[string match 6_* $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) ${stage}_abstract.spef]
  write_spef $spef
  read_spef $spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# Write this corner's timing view, and the LEF once at the slow corner
set view [dict get {WC slow BC fast TC typical} $::env(CORNER)]
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir
write_timing_model [file join $abstract_dir $::env(DESIGN_NAME)_$view.lib]
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $::env(DESIGN_NAME).lef]
}
puts "abstract: $view view of $stage written to $abstract_dir"
