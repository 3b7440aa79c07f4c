# Sign-off's view of a routed stage

namespace eval signoff_view {}

# Time the routed layout as sign-off does: its extraction (SIGNOFF_SPEF) at
# every corner, and the constraints read again on the routed tree, so that the
# port budgets count from the mean arrival that the routed clocks give. The
# SDC written by earlier stages keeps the reference pin chosen at the tree.
proc signoff_view::load {} {
  if {![file exists $::env(SIGNOFF_SPEF)]} {
    error "signoff view: no parasitics in $::env(SIGNOFF_SPEF)"
  }
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(SIGNOFF_SPEF)
  }
  set ::clock_tree_built 1
  source $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]

  # A load set after the parasitics is timed wrongly until they are read again
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(SIGNOFF_SPEF)
  }
  puts "signoff view: parasitics from $::env(SIGNOFF_SPEF), constraints from $::env(TIMING_SDC)"
}
