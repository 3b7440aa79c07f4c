# Hook ahead of the final report

source [file join [file dirname [info script]] layer_rc.tcl]

# A level may run the hold cell swap on its routed database (eco_hold_swap.tcl)
if {[env_var_exists_and_non_empty ECO_SETUP_TARGET_PS]} {
  source [file join [file dirname [info script]] eco_hold_swap.tcl]
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 6_eco.spef]
  write_spef $spef
  read_spef $spef
  eco_swap::run $::env(ECO_SETUP_TARGET_PS) $::env(ECO_HOLD_MARGIN_PS) hold* \
    [file join $::env(REPORTS_DIR) 6_eco_swap.txt]
}
