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

# Take out the tree builder's inverter pairs too: the base's leaf trees may
# hold inverters (clkbuf_* with an INV or CKINV master), and each pair hangs the
# second inverter's loads back on the first one's input net
proc narrow_tree_inverter {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] && [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]}]
}

proc narrow_pin {inst input} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] == $input && [$iterm isOutputSignal] != $input} {
      return $iterm
    }
  }
  error "narrow: [$inst getName] has no [expr {$input ? {input} : {output}}] pin"
}

set pairs 0
while 1 {
  set first {}
  foreach inst [$block getInsts] {
    if {![narrow_tree_inverter $inst]} {
      continue
    }
    set driver [[narrow_pin $inst 1] getNet]
    set from_inverter 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [narrow_tree_inverter [$iterm getInst]]} {
        set from_inverter 1
      }
    }
    if {!$from_inverter} {
      set first $inst
      break
    }
  }
  if {$first eq {}} {
    break
  }
  set root [[narrow_pin $first 1] getNet]
  set middle [[narrow_pin $first 0] getNet]
  foreach iterm [$middle getITerms] {
    set second [$iterm getInst]
    if {$second eq $first} {
      continue
    }
    if {![narrow_tree_inverter $second]} {
      error "narrow: [$first getName] drives [$second getName], so its tree inverts the clock"
    }
    set leaf [[narrow_pin $second 0] getNet]
    foreach load [$leaf getITerms] {
      if {[$load getInst] ne $second} {
        $load disconnect
        $load connect $root
      }
    }
    odb::dbInst_destroy $second
    odb::dbNet_destroy $leaf
    incr pairs
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $middle
}
puts "narrow: $pairs inverter pairs of the clock trees removed"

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
