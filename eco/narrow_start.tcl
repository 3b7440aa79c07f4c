# Narrow revision: start from the base's final netlist

set block [ord::get_db_block]
set level [$block getName]

# Own chains of each level; the top's chains 0 to 47 pass through the
# partitions as the RTL wires them and are left alone
set own_chains {
  rce_pipe {0 5}
  pampas_rce {48 55}
}
lassign [dict get $own_chains $level] first_chain last_chain

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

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

# Undo the stitching of the own chains: free each scan_in, tie each scan_out
# low, and free every SI, so that the chains are ordered again by placement
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
for {set index $first_chain} {$index <= $last_chain} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "narrow: no scan ports for chain $index in $level"
  }
  set in_net [$in_port getNet]
  foreach iterm [$in_net getITerms] {
    $iterm disconnect
  }
  set out_net [$out_port getNet]
  set driver [net_driver $out_net]
  if {$driver ne ""} {
    $driver disconnect
  }
  set tie [odb::dbInst_create $block $tie_master "scan_out_tie_$index"]
  [$tie findITerm L] connect $out_net
}
set freed 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
    incr freed
  }
}
puts "narrow: chains $first_chain to $last_chain unstitched, $freed SI pins freed"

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

# The base's own floorplan hook follows
source $::env(NARROW_BASE_HOOK)
