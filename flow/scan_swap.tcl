# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the net of the scan enable port
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan: no scan_en net in [$block getName]"
}

# Map each plain flop to the scan flop of the same drive and threshold.
# Both have only QN, so the stored polarity is the same and the D side needs no change.
proc scan_master {name} {
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    return "SDFHx${drive}_$suffix"
  }
  if {[regexp {^DFFLQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    return "SDFLx${drive}_$suffix"
  }
  return ""
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(DFF|DHL|DLL)} $name]} {
    continue
  }
  set new_name [scan_master $name]
  set new_master [$db findMaster $new_name]
  if {$new_name eq "" || $new_master eq "NULL"} {
    lappend kept "[$inst getName] ($name)"
    continue
  }

  # Note the nets, then replace the flop under its own name
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, SI joined when the chains are stitched after global placement"
if {[llength $kept] > 0} {
  puts "scan: [llength $kept] sequential cells have no scan twin:"
  foreach item [lrange $kept 0 19] {
    puts "  $item"
  }
  error "scan: flops without a scan twin"
}

# Tie the test enable of every clock gate to scan_en
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set se [$inst findITerm SE]
  if {[$se getNet] ne $scan_en} {
    if {[$se getNet] ne "NULL"} {
      $se disconnect
    }
    $se connect $scan_en
    incr moved
  }
}
puts "scan: $gates clock gates, $moved of them moved onto scan_en"
