# Abstract of the placed partition, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl

# Drop the input drivers: the timing model would count the clock port's driver
# into every arc, so that the top would read hold at the block too well.
set sdc_in [open [file join $::env(RESULTS_DIR) 3_place.sdc]]
set text [string map [list "\\\n" " "] [read $sdc_in]]
close $sdc_in
set sdc_out [open [file join $::env(RESULTS_DIR) 3_place.abstract.sdc] w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out

load_design 3_place.odb 3_place.abstract.sdc
estimate_parasitics -placement

# Write this corner's timing view, and the LEF once at the slow corner
set view [dict get {WC slow BC fast TC typical} $::env(CORNER)]
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir
write_timing_model [file join $abstract_dir $::env(DESIGN_NAME)_$view.lib]
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $::env(DESIGN_NAME).lef]
}
puts "abstract: $view view written to $abstract_dir"
