# Narrow revision: start from the base's final netlist

set block [ord::get_db_block]

# Take out every buffer and delay cell: the clock trees, hold padding and
# repair buffers are built again for the narrow outline
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] == 0} {
  error "narrow: no buffers in the base netlist, so it is not the base's final one"
}
remove_buffers {*}$buffers
set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "narrow: [llength $buffers] buffers and delay cells removed, $left kept between ports"

# Drop nets that lost every pin
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "narrow: $dropped empty nets dropped"

# Keep the logic through every later repair, then run the base's own hook
source $::env(NARROW_LOGIC_HOOK)
source $::env(NARROW_BASE_HOOK)
