# Hook ahead of the final report

source [file join [file dirname [info script]] layer_rc.tcl]

# A level may run the hold cell swap on its routed database (eco_hold_swap.tcl)
if {[env_var_exists_and_non_empty ECO_SETUP_TARGET_PS]} {
  source [file join [file dirname [info script]] eco_hold_swap.tcl]
  source [file join [file dirname [info script]] signoff_view.tcl]
  signoff_view::load
  set share_max 1.0
  if {[env_var_exists_and_non_empty ECO_SLVT_SHARE_MAX]} {
    set share_max $::env(ECO_SLVT_SHARE_MAX)
  }
  eco_swap::run $::env(ECO_SETUP_TARGET_PS) $::env(ECO_HOLD_MARGIN_PS) hold* \
    [file join $::env(REPORTS_DIR) 6_eco_swap.txt] $share_max
}
