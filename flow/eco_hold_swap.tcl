# ECO on the routed database: faster flavours of hold cells on slow paths
#
# Hold repair pads a path with delay cells whose falling edge at SS is about
# three times their rising edge at FF, so a path padded for hold at FF can
# end up with little setup slack at SS and much more hold slack than it
# needs. On every path that ends below the setup target at the slow corner,
# this step swaps each hold cell for its SLVT flavour, which has the same
# footprint and pins, so that no cell moves and no wire changes. A swap is
# kept only if every path through the cell keeps the hold margin at the fast
# corner; otherwise the cell goes back.
#
# Sourced in the final stage, after the filled and routed database is loaded
# and before it is written as the final one, so that the final netlist, DEF,
# parasitics and GDS carry the swaps. Both corners are loaded.

namespace eval eco_swap {}

proc eco_swap::faster_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$other eq "NULL"} {
    return ""
  }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

proc eco_swap::worst {path_delay corner} {
  set ends [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "eco swap: no $path_delay path at $corner"
  }
  return [get_property [lindex $ends 0] slack]
}

# Logic cells and SLVT cells of the block, as the SLVT share counts them:
# every cell with a signal pin, macros and hardened blocks left out
proc eco_swap::slvt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# target: setup slack (ps, slow corner) below which a path is worked on;
# margin: hold slack (ps, fast corner) that every path through a swapped cell
# keeps; pattern: names of the cells that hold repair added; report: file;
# share_max: the largest SLVT share of the block's cells that the swaps may
# reach (1 for no bound). Paths are taken worst first, so a bound leaves the
# paths nearest the target as they are.
proc eco_swap::run {target margin pattern report {share_max 1.0}} {
  set block [ord::get_db_block]
  lassign [slvt_count $block] cells slvt
  set slvt_before $slvt
  set slvt_max [expr {int(floor($share_max * $cells))}]
  set capped 0
  set setup_before [worst max slow]
  set hold_before [worst min fast]
  set tried {}
  set kept 0
  set refused 0
  set paths 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $target \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set changed 0
    foreach end $ends {
      incr paths
      foreach pin [[$end path] pins] {
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $tried $inst_name] || ![string match $pattern $inst_name]} {
          continue
        }
        dict set tried $inst_name 1
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          continue
        }
        set master [$inst getMaster]
        set faster [faster_master $master]
        if {$faster eq ""} {
          continue
        }
        if {$slvt >= $slvt_max} {
          incr capped
          continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set output "$inst_name/[[$iterm getMTerm] getName]"
          }
        }
        $inst swapMaster $faster
        set hold [find_timing_paths -through [get_pins $output] -path_delay min -corner fast -sort_by_slack]
        if {[llength $hold] && [get_property [lindex $hold 0] slack] < $margin} {
          $inst swapMaster $master
          incr refused
        } else {
          incr kept
          incr slvt
          set changed 1
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  set setup_after [worst max slow]
  set hold_after [worst min fast]
  set left [llength [find_timing_paths -path_delay max -corner slow -slack_max $target \
    -group_path_count 100000 -endpoint_path_count 1]]
  set out [open $report w]
  puts $out "ECO: SLVT flavours of hold cells on paths below $target ps of setup slack at SS, keeping $margin ps of hold at FF"
  puts $out [format "cells swapped   %d" $kept]
  puts $out [format "cells put back  %d (hold would fall below the margin)" $refused]
  puts $out [format "cells left      %d (SLVT share bound %.1f%%: %d of %d cells SLVT before, %d after)" \
    $capped [expr {100.0 * $share_max}] $slvt_before $cells $slvt]
  puts $out [format "paths examined  %d, below the target after: %d" $paths $left]
  puts $out [format "setup WNS slow  %.1f -> %.1f ps" $setup_before $setup_after]
  puts $out [format "hold WNS fast   %.1f -> %.1f ps" $hold_before $hold_after]
  close $out
  puts [format "eco swap: %d hold cells swapped to SLVT, %d put back; setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps; %s" \
    $kept $refused $setup_before $setup_after $hold_before $hold_after $report]
}
