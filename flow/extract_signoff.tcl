# Extraction of a routed stage for the final report

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the platform's via resistance, which the technology LEF
# leaves out, as sign-off does before it extracts
set vias 0
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "extract: no cut layer $layer"
    }
    $tech_layer setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $handle
if {$vias == 0} {
  error "extract: no via resistance in the platform's setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SIGNOFF_SPEF)
puts "extract: $vias cut layers, parasitics in $::env(SIGNOFF_SPEF)"
