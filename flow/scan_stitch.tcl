# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# Chains of each level by clock, as first and last chain index. The top's
# chains 0 to 47 run through the partitions and stay as the netlist has them.
set chain_plans {
  rce_pipe {clk {0 5}}
  pampas_rce {clk {48 54} axi_clk {55 55}}
}
if {![dict exists $chain_plans $level]} {
  error "scan: no chain plan for $level"
}
set chain_plan [dict get $chain_plans $level]

# Order the chains from the global placement, which must exist by now
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "scan: $unplaced cells are not placed yet, so the chains cannot follow the placement"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock net back through clock gates and buffers to its port
proc clock_port {net} {
  for {set step 0} {$step < 16} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock
set flops [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  set net_name [$net getName]
  if {![dict exists $clock_of $net_name]} {
    dict set clock_of $net_name [clock_port $net]
  }
  set clock [dict get $clock_of $net_name]
  if {![dict exists $chain_plan $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain in $level"
  }
  dict lappend flops $clock [list $inst {*}[centre [$inst getBBox]]]
}

proc chain_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

proc tie_behind {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return $driver
  }
  if {[regexp {^(BUF|HB)} $master]} {
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL"} {
      set tie [net_driver $input]
      if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
        return $driver
      }
    }
  }
  return ""
}

# Check that the chain ports are free: scan_in unread, scan_out tied off
dict for {clock range} $chain_plan {
  lassign $range first last
  for {set index $first} {$index <= $last} {incr index} {
    set net [[chain_port $block "scan_in\[$index\]"] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      error "scan: scan_in\[$index\] already has loads"
    }
    set net [[chain_port $block "scan_out\[$index\]"] getNet]
    if {$net eq "NULL" || [tie_behind $net] eq ""} {
      error "scan: scan_out\[$index\] is not tied off, so it is no free chain"
    }
  }
}

# Cut a set of flops into regions of equal count, across the longer side each time
proc split_region {points count} {
  if {$count == 1} {
    return [list $points]
  }
  set by_x [lsort -integer -index 1 $points]
  set by_y [lsort -integer -index 2 $points]
  set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
  set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
  set sorted [expr {$width >= $height ? $by_x : $by_y}]
  set low_count [expr {$count / 2}]
  set cut [expr {round(double([llength $points]) * $low_count / $count)}]
  concat [split_region [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [split_region [lrange $sorted $cut end] [expr {$count - $low_count}]]
}

# Serpentine through strips of the given width; axis 1 cuts strips along x, 2 along y
proc serpentine {points axis width flip} {
  set along [expr {3 - $axis}]
  set low [lindex [lsort -integer -index $axis $points] 0 $axis]
  set strips [dict create]
  foreach point $points {
    dict lappend strips [expr {int(([lindex $point $axis] - $low) / $width)}] $point
  }
  set path {}
  set rising [expr {!$flip}]
  foreach key [lsort -integer [dict keys $strips]] {
    set order [expr {$rising ? "-increasing" : "-decreasing"}]
    lappend path {*}[lsort -integer $order -index $along [dict get $strips $key]]
    set rising [expr {!$rising}]
  }
  return $path
}

proc path_length {path start end} {
  lassign $start x y
  set length 0
  foreach point $path {
    lassign $point flop next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  lassign $end next_x next_y
  expr {$length + abs($next_x - $x) + abs($next_y - $y)}
}

# Reverse short stretches of the path wherever that shortens it
proc untangle {path start end window} {
  set points [list [list start {*}$start] {*}$path [list end {*}$end]]
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set count [llength $points]
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    for {set i 1} {$i < $count - 2} {incr i} {
      set before_x [lindex $xs [expr {$i - 1}]]
      set before_y [lindex $ys [expr {$i - 1}]]
      set first_x [lindex $xs $i]
      set first_y [lindex $ys $i]
      set stop [expr {min($count - 1, $i + $window)}]
      for {set j [expr {$i + 1}]} {$j < $stop} {incr j} {
        set last_x [lindex $xs $j]
        set last_y [lindex $ys $j]
        set after_x [lindex $xs [expr {$j + 1}]]
        set after_y [lindex $ys [expr {$j + 1}]]
        set delta [expr {abs($before_x - $last_x) + abs($before_y - $last_y)
                         + abs($first_x - $after_x) + abs($first_y - $after_y)
                         - abs($before_x - $first_x) - abs($before_y - $first_y)
                         - abs($last_x - $after_x) - abs($last_y - $after_y)}]
        if {$delta < 0} {
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set first_x $last_x
          set first_y $last_y
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  lrange $points 1 end-1
}

# Pick the shortest serpentine over strip direction, width and start
proc order_chain {points start end} {
  set by_x [lsort -integer -index 1 $points]
  set by_y [lsort -integer -index 2 $points]
  set width [expr {max(1, [lindex $by_x end 1] - [lindex $by_x 0 1])}]
  set height [expr {max(1, [lindex $by_y end 2] - [lindex $by_y 0 2])}]
  set strip [expr {sqrt(3.0 * $width * $height / [llength $points])}]
  set best {}
  set best_length -1
  foreach axis {1 2} {
    foreach scale {0.35 0.5 0.7 1.0 1.4 2.0 3.0} {
      foreach flip {0 1} {
        set path [serpentine $points $axis [expr {$strip * $scale}] $flip]
        foreach candidate [list $path [lreverse $path]] {
          set length [path_length $candidate $start $end]
          if {$best_length < 0 || $length < $best_length} {
            set best $candidate
            set best_length $length
          }
        }
      }
    }
  }
  untangle $best $start $end 32
}

proc qn_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
    $qn connect $net
  }
  return $net
}

# Drive scan_out from the chain's last flop. The buffer from synthesis is kept
# as the output buffer, and the tie cell behind it goes once it drives nothing.
proc drive_scan_out {block port_net last_net location} {
  set driver [net_driver $port_net]
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set tie_output $driver
    $driver disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
      "scan_out_buffer_[$port_net getId]"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $last_net
  } else {
    set input [$inst findITerm A]
    set tie_output [net_driver [$input getNet]]
    $input disconnect
    $input connect $last_net
  }

  # Remove the tie cell once it drives nothing
  set tie_net [$tie_output getNet]
  if {$tie_net eq "NULL"} {
    odb::dbInst_destroy [$tie_output getInst]
  } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie_output getInst]
    odb::dbNet_destroy $tie_net
  }
}

# Order and stitch the chains of each clock
set table {}
dict for {clock range} $chain_plan {
  lassign $range first last
  set count [expr {$last - $first + 1}]
  set regions [split_region [dict get $flops $clock] $count]
  set index $first
  foreach region $regions {
    set in_port [chain_port $block "scan_in\[$index\]"]
    set out_port [chain_port $block "scan_out\[$index\]"]
    set start [centre [$in_port getBBox]]
    set end [centre [$out_port getBBox]]
    set path [order_chain $region $start $end]

    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $in_port connect $previous
    }
    # SDFH has only QN, so every stage inverts: a chain of N flops gives its
    # input at scan_out after N clocks, inverted when N is odd. The shift test
    # expects exactly that.
    foreach point $path {
      set inst [lindex $point 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [qn_net $block $inst]
    }
    drive_scan_out $block [$out_port getNet] $previous [lrange [lindex $path end] 1 2]

    set length [expr {double([path_length $path $start $end]) / $dbu}]
    lappend table [list $index $clock [llength $path] $length]
    incr index
  }
}

# Print the chain table, and keep it beside the flow's reports
set lines [list [format "%-6s %-8s %6s %10s" chain clock flops length_um]]
set total 0.0
foreach row $table {
  lassign $row index clock count length
  lappend lines [format "%-6d %-8s %6d %10.1f" $index $clock $count $length]
  set total [expr {$total + $length}]
}
lappend lines [format "scan: %d chains stitched in %s, %.1f um of chain wire estimated" [llength $table] $level $total]
puts [join $lines "\n"]
if {[info exists ::env(REPORTS_DIR)]} {
  set out [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
  puts $out [join $lines "\n"]
  close $out
}
