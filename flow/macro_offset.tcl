# Clock offset of the rule macros from the S3 and S4 slack
#
# The architecture lets the rule macros be clocked ahead of the registers:
# an offset of d takes d from the S3 paths into the macro (the index and the
# row bus), gives it to the S4 paths out of the macro (the compare), and adds
# d to the hold margin at the macro inputs. For each macro the wanted offset
# is half the difference of its worst S3 and S4 setup slack, so that both
# keep the same slack, and no more than a limit. The tree builder gives each
# macro a leaf buffer of its own; the offset is made by feeding that buffer
# from a net higher up the tree, the one whose arrival comes nearest the
# wanted offset, and removing the buffers that are left without a load. The
# macro's clock pin keeps its strong driver, and the net above gains only one
# buffer input.
#
# Sourced behind the clock tree, once the constraints are read with the tree
# marked as built and the clocks are propagated.

namespace eval macro_offset {}

# The output terminal that drives a net, or "" for a net driven by a port
proc macro_offset::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Worst setup slack into the data inputs of a macro and out of its outputs
proc macro_offset::slacks {inst} {
  set name [get_full_name $inst]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set s3 [find_timing_paths -to $inputs -path_delay max]
  set s4 [find_timing_paths -through $outputs -path_delay max]
  if {[llength $s3] == 0 || [llength $s4] == 0} {
    error "macro offset: $name has no timed S3 or S4 path"
  }
  return [list [get_property [lindex $s3 0] slack] [get_property [lindex $s4 0] slack]]
}

proc macro_offset::arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc macro_offset::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Remove buffers of a clock branch that drive nothing any more, up the tree
proc macro_offset::prune {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      break
    }
    set drive [driver $net]
    if {$drive eq ""} {
      break
    }
    set buffer [$drive getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set upper [$input getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $upper
  }
  return $removed
}

# master: the rule macros' cell; limit: the largest offset (ps); levels: how
# far up the tree a macro's leaf buffer may move; tolerance: how much a move
# may slow the other sinks of the net that it joins (ps); leaf_masters:
# smaller buffers that the leaf may become there; report: file for the table
proc macro_offset::apply {master limit levels tolerance leaf_masters report} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    error "macro offset: no $master in the design"
  }

  # Each macro keeps its own leaf buffer, so that its clock pin keeps a strong
  # driver; the offset comes from feeding that buffer from a net higher up
  # the tree, which skips the buffers between. One macro at a time: a move
  # that does not bring the macro's clock earlier is taken back.
  set rows {}
  set moved 0
  set emptied {}
  foreach inst $macros {
    set name [$inst getName]
    set clock_iterm [$inst findITerm clk]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      error "macro offset: $name has no clock net"
    }
    set sta_inst [get_cells $name]
    set clock_pin "[get_full_name $sta_inst]/clk"
    set arrival [arrival $clock_pin]
    lassign [slacks $sta_inst] s3 s4
    set wanted [expr {max(0.0, min($limit, ($s3 - $s4) / 2.0))}]
    set note "kept"

    # The leaf buffer must drive this macro alone
    set leaf_net [$clock_iterm getNet]
    set leaf_drive [driver $leaf_net]
    set loads [expr {[llength [$leaf_net getITerms]] - 1}]
    set leaf_input ""
    if {$leaf_drive ne "" && $loads == 1} {
      set leaf_input [[$leaf_drive getInst] findITerm A]
    }
    if {$leaf_input eq "" || $leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL"} {
      set note "shared leaf, kept"
    } elseif {$wanted > 0} {
      # Candidate nets above the leaf buffer's own: feeding the buffer from
      # one of them takes off the delay of the buffers between
      set home [$leaf_input getNet]
      set home_drive [driver $home]
      set candidates {}
      if {$home_drive ne ""} {
        set home_arrival [arrival [pin_name $home_drive]]
        set net $home
        for {set level 1} {$level <= $levels} {incr level} {
          set drive [driver $net]
          if {$drive eq ""} {
            break
          }
          set input [[$drive getInst] findITerm A]
          if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
          }
          set net [$input getNet]
          set up_drive [driver $net]
          if {$up_drive eq ""} {
            break
          }
          set gain [expr {$home_arrival - [arrival [pin_name $up_drive]]}]
          if {abs($gain - $wanted) < $wanted} {
            lappend candidates [list [expr {abs($gain - $wanted)}] $level $net]
          }
        }
      }

      # Try the nearest first, and at each the leaf buffer as built, then
      # smaller ones, whose input loads the net less. A move is kept only if
      # it brings the macro's clock earlier and slows no other sink of the
      # net by more than the tolerance, since each of those heads a branch of
      # registers.
      set leaf [$leaf_drive getInst]
      set built_master [$leaf getMaster]
      set masters [list $built_master]
      foreach smaller $leaf_masters {
        set found [[ord::get_db] findMaster $smaller]
        if {$found eq "NULL"} {
          error "macro offset: no cell $smaller"
        }
        if {$found ne $built_master} {
          lappend masters $found
        }
      }
      set note "no level nearer the wanted offset"
      set done 0
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate miss level net
        set neighbours {}
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend neighbours [pin_name $iterm] [arrival [pin_name $iterm]]
          }
        }
        foreach leaf_master $masters {
          $leaf_input disconnect
          $leaf_input connect $net
          $leaf swapMaster $leaf_master
          estimate_parasitics -placement
          set new_arrival [arrival $clock_pin]
          set slowed 0.0
          foreach {pin before} $neighbours {
            set slowed [expr {max($slowed, [arrival $pin] - $before)}]
          }
          if {$new_arrival < $arrival - 1.0 && $slowed <= $tolerance} {
            incr moved
            lappend emptied [$home getName]
            set note [format "leaf %s fed %d up, neighbours slowed %.1f" \
              [$leaf_master getName] $level $slowed]
            set done 1
            break
          }
          $leaf_input disconnect
          $leaf_input connect $home
          $leaf swapMaster $built_master
          estimate_parasitics -placement
          set note [format "put back: %d up gave %.1f earlier, neighbours slowed %.1f" $level \
            [expr {$arrival - $new_arrival}] $slowed]
        }
        if {$done} {
          break
        }
      }
    } else {
      set note "no offset wanted"
    }
    lappend rows [list $inst $arrival $s3 $s4 $wanted $note]
  }

  # Remove the buffers that drive nothing any more
  set removed 0
  foreach net_name [lsort -unique $emptied] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      incr removed [prune $net]
    }
  }
  estimate_parasitics -placement

  # Table of the offsets, read again on the changed tree
  set out [open $report w]
  puts $out "Rule macros' clock offset from the S3 and S4 slack (setup, both corners, ps)"
  puts $out "limit $limit ps, leaf buffers fed at most $levels levels higher, neighbours slowed at most $tolerance ps"
  puts $out [format "%-36s %7s %7s %7s %7s %7s %7s %7s %7s  %s" macro arrival S3 S4 wanted arrival offset S3 S4 move]
  set offsets {}
  foreach row $rows {
    lassign $row inst arrival s3 s4 wanted note
    set sta_inst [get_cells [$inst getName]]
    set new_arrival [arrival "[get_full_name $sta_inst]/clk"]
    lassign [slacks $sta_inst] new_s3 new_s4
    set offset [expr {$arrival - $new_arrival}]
    lappend offsets $offset
    puts $out [format "%-36s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" [$inst getName] \
      $arrival $s3 $s4 $wanted $new_arrival $offset $new_s3 $new_s4 $note]
  }
  set offsets [lsort -real $offsets]
  puts $out [format "moved %d of %d leaf buffers, removed %d clock buffers, offsets %.1f to %.1f ps" \
    $moved [llength $rows] $removed [lindex $offsets 0] [lindex $offsets end]]
  close $out
  puts [format "macro offset: %d of %d %s leaf buffers fed higher, %d clock buffers removed, offsets %.1f to %.1f ps, table in %s" \
    $moved [llength $rows] $master $removed [lindex $offsets 0] [lindex $offsets end] $report]
}
