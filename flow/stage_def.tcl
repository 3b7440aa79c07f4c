# DEF of one stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DEF_STAGE).odb $::env(DEF_STAGE).sdc
write_def $::env(EXTRACT_DEF)
puts "def: $::env(EXTRACT_DEF)"
