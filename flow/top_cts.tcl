# Clock trunk of pampas_rce

source [file join [file dirname [info script]] clock_report.tcl]

namespace eval trunk {
  # Cells. The trunk takes the fastest buffer per micron of wire, which is
  # SLVT: at the slow corner BUFx12f_ASAP7_75t_SL every 150 um took 34 ps a
  # 100 um, against 46 ps for BUFx16f_ASAP7_75t_L every 100 um. Every port
  # budget loses the derates of the whole latency, so the trunk is kept fast.
  variable trunk_cell BUFx12f_ASAP7_75t_SL
  variable tap_cell BUFx12f_ASAP7_75t_SL
  variable feed_cell BUFx8_ASAP7_75t_L
  variable trim_cell BUFx2_ASAP7_75t_L

  # Longest trunk wire between two buffers, um
  variable repeater_spacing 150.0

  # Distance between the core clock's trunk and the copy of it that delays
  # the other clocks, um
  variable replica_offset 3.0

  # Most delay buffers that the balance adds to one group
  variable trim_limit 24

  # Registers sampled for a group's mean arrival while balancing
  variable sample_size 64

  # Routed over estimated delay of the top's own clock wiring and buffers.
  # A partition's insertion comes from its routed view, while the top's part
  # of every arrival is estimated from the placement, which routing then
  # shortens. The balance aims at routed arrivals: a partition counts with its
  # insertion divided by this ratio. The level's configuration sets it from a
  # routed run (TRUNK_ESTIMATE_RATIO); 1 leaves the estimates as they are.
  variable estimate_ratio 1.0

  # What the build leaves for the balance after the tree
  variable groups {}
  variable aligned {}
}

# Convert between microns and database units
proc trunk::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc trunk::centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Name of the buffer that drives a net of the trunk
proc trunk::driver_name {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    error "trunk: net [$net getName] has no driver"
  }
  return [[$output getInst] getName]
}

# Place one buffer on a net and drive a new net from it. The net is named
# apart from the buffer, because a SPEF name map that gives one name to both
# loses the net's parasitics at sign-off.
proc trunk::buffer {cell name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "trunk: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  variable created
  set created($name) 1
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [expr {[dbu $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  return $output
}

# Move load pins from their net to another one
proc trunk::move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Run a straight wire of repeaters from one point to another, evenly spaced
# and ending in a buffer at the far point; return the net that it drives
proc trunk::line {input from to name} {
  variable repeater_spacing
  variable trunk_cell
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $repeater_spacing - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / $count}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    set net [buffer $trunk_cell ${name}_$step $x $y $net]
  }
  return $net
}

# Split the taps in halves down to one a leaf, so that every tap sits behind
# the same wire length and the same number of buffers
proc trunk::branch {input x y taps name} {
  variable tap_cell
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] row tap_y
    set net $input
    if {abs($tap_y - $y) > 1e-3} {
      set net [line $input [list $x $y] [list $x $tap_y] $name]
    }
    return [list $row [buffer $tap_cell clk_tap_$row $x $tap_y $net]]
  }
  set half [expr {[llength $taps] / 2}]
  set found {}
  foreach side {0 1} part [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
    set node_y [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2.0}]
    set net [line $input [list $x $y] [list $x $node_y] ${name}_$side]
    lappend found {*}[branch $net $x $node_y $part ${name}_$side]
  }
  return $found
}

# Mean arrival over a list of sinks, ps
proc trunk::mean_arrival {iterms scene} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clocks::arrival [pin_of $iterm] $scene]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Time the clocks as built so far
proc trunk::retime {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Find the clock net of a port, and the sinks on it
proc trunk::port_net {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set port [[ord::get_db_block] findBTerm [get_full_name $source]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "trunk: no net on the source of $clock"
  }
  return [$port getNet]
}

proc trunk::sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc trunk::pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock nets that a sink drives in turn, as a clock gate does
proc trunk::driven_clocks {iterm} {
  set found {}
  foreach out [[$iterm getInst] getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK"} {
        lappend found [$out getNet]
        break
      }
    }
  }
  return $found
}

# Registers behind a set of sinks: their own clock pins and those behind clock gates
proc trunk::registers_behind {iterms} {
  set found {}
  foreach iterm $iterms {
    set gated [driven_clocks $iterm]
    if {![llength $gated]} {
      lappend found $iterm
    }
    foreach net $gated {
      lappend found {*}[registers_behind [sinks $net]]
    }
  }
  return $found
}

# Nets behind clock gates among a set of sinks
proc trunk::gated_nets {iterms} {
  set found {}
  foreach iterm $iterms {
    foreach net [driven_clocks $iterm] {
      lappend found [$net getName] {*}[gated_nets [sinks $net]]
    }
  }
  return $found
}

# Take up to sample_size registers of a list, evenly spread
proc trunk::sample {iterms} {
  variable sample_size
  set count [llength $iterms]
  if {$count <= $sample_size} {
    return $iterms
  }
  set found {}
  for {set i 0} {$i < $sample_size} {incr i} {
    lappend found [lindex $iterms [expr {$i * $count / $sample_size}]]
  }
  return $found
}

# Mean arrival of a group's registers, or of a partition's registers, at a scene
proc trunk::group_arrival {group scene {full 0}} {
  variable estimate_ratio
  if {[dict get $group kind] eq "partition"} {
    set pin [pin_of [dict get $group iterm]]
    set at [clocks::arrival $pin $scene]
    set inside [expr {[clocks::block_arrival $pin $scene] - $at}]
    return [expr {$at + $inside / $estimate_ratio}]
  }
  set registers [dict get $group registers]
  if {!$full} {
    set registers [sample $registers]
  }
  return [mean_arrival $registers $scene]
}

# Put one delay buffer ahead of a group's driver, so that it drives that
# driver's input alone and its delay stays the same whatever the group loads
proc trunk::insert_delay {driver name} {
  variable trim_cell
  set inst [[ord::get_db_block] findInst $driver]
  if {$inst eq "NULL"} {
    error "trunk: no driver $driver"
  }
  set input [$inst findITerm A]
  set output [buffer $trim_cell $name {*}[centre $inst] [$input getNet]]
  move_loads [list $input] $output
}

# Build the trunk and one group of sinks for each feed: partitions, clock
# gates and clusters of registers
proc trunk::build {} {
  variable groups
  variable aligned
  variable trunk_cell
  variable feed_cell
  variable replica_offset
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]

  # Find the core clock: the one whose port drives the partitions' clock pins
  set partitions {}
  foreach clock [all_clocks] {
    set net [port_net [get_name $clock]]
    set blocks {}
    foreach iterm [sinks $net] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend blocks $iterm
      }
    }
    if {[llength $blocks]} {
      set core_clock [get_name $clock]
      set core_net $net
      set partitions $blocks
    }
  }
  if {[llength $partitions] < 2} {
    error "trunk: fewer than two partitions on one clock"
  }

  # Stack the partitions south to north and put a tap in the channel below each
  set stack {}
  foreach iterm $partitions {
    set box [[$iterm getInst] getBBox]
    lappend stack [list [um [$box yMin]] [um [$box yMax]] $iterm]
  }
  set stack [lsort -real -index 0 $stack]
  set gap [expr {[lindex $stack 1 0] - [lindex $stack 0 1]}]
  set taps {}
  set row 0
  foreach entry $stack {
    lappend taps [list $row [expr {[lindex $entry 0] - $gap / 2.0}]]
    incr row
  }

  # Run the trunk up the column between the core edge and the partitions, from the port
  set port [lindex [$core_net getBTerms] 0]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set west [[[lindex $stack 0 2] getInst] getBBox]
  set column_x [expr {([um [$core xMin]] + [um [$west xMin]]) / 2.0}]
  set reach [expr {$middle_x - $column_x}]
  set root_y [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2.0}]
  set sinks [sinks $core_net]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set port_y [expr {$port_y + 1.0}]
  set start [buffer $trunk_cell clk_trunk_port $port_x $port_y $core_net]
  set root_net [line $start [list $port_x $port_y] [list $column_x $root_y] clk_trunk]
  set tap_nets [branch $root_net $column_x $root_y $taps clk_trunk_root]

  # Report the taps' arrival: the balanced trunk must give them all the same
  retime
  foreach scene [clocks::scenes] {
    set times [lmap {row net} $tap_nets {clocks::arrival [get_pins [driver_name $net]/Y] $scene}]
    puts [format "trunk: taps at %.1f to %.1f ps (%s)" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $scene]
  }

  # Sort the top's own sinks into rows, by the tap below them, and into
  # clock gates and the registers of the west, middle and east third of the row
  set members {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    set row 0
    foreach tap $taps {
      if {$y >= [lindex $tap 1]} {
        set row [lindex $tap 0]
      }
    }
    if {[llength [driven_clocks $iterm]]} {
      dict lappend members $row,gate $iterm
    } else {
      dict lappend members $row,[third $x $middle_x $reach] $iterm
    }
  }

  set groups {}
  set leaf_nets {}
  foreach entry $stack {row tap_net} $tap_nets {
    set tap_y [expr {[lindex $entry 0] - $gap / 2.0}]
    set tap_point [list $column_x $tap_y]

    # Feed the partition's clock pin from a buffer beside it
    set iterm [lindex $entry 2]
    set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    lassign [[$iterm getInst] getLocation] origin_x origin_y
    set pin_x [um [expr {$origin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set feed [buffer $feed_cell clk_feed_$row $pin_x [expr {[lindex $entry 0] - $gap / 4.0}] $tap_net]
    $iterm connect $feed
    lappend groups [dict create name clk_feed_$row kind partition driver clk_feed_$row iterm $iterm]

    # Run the row's branch along the channel to its middle, and from there
    # equally far west and east, so that both sides see the same delay
    set middle_net [line $tap_net $tap_point [list $middle_x $tap_y] clk_row_$row]
    set nodes {}
    foreach side {west east} x [list [expr {$middle_x - $reach}] [expr {$middle_x + $reach}]] {
      dict set nodes $side point [list $x $tap_y]
      dict set nodes $side net [line $middle_net [list $middle_x $tap_y] [list $x $tap_y] clk_${side}_$row]
    }
    dict set nodes middle point [list $middle_x $tap_y]
    dict set nodes middle net $middle_net

    # Feed each clock gate from its own buffer
    set index 0
    if {[dict exists $members $row,gate]} {
      foreach iterm [dict get $members $row,gate] {
        set at [centre [$iterm getInst]]
        set side [third [lindex $at 0] $middle_x $reach]
        set net [line [dict get $nodes $side net] [dict get $nodes $side point] $at clk_gate_${row}_$index]
        $iterm connect $net
        lappend groups [dict create name clk_gate_${row}_$index kind gate driver [driver_name $net] \
          registers [registers_behind [list $iterm]]]
        lappend leaf_nets {*}[gated_nets [list $iterm]]
        incr index
      }
    }

    # Hang the registers of each side on a leaf root at their middle
    foreach side {west middle east} {
      if {![dict exists $members $row,$side]} {
        continue
      }
      set list [dict get $members $row,$side]
      set xs [lmap iterm $list {lindex [centre [$iterm getInst]] 0}]
      set ys [lmap iterm $list {lindex [centre [$iterm getInst]] 1}]
      set at [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
      set net [line [dict get $nodes $side net] [dict get $nodes $side point] $at clk_${side}_leaf_$row]
      move_loads $list $net
      lappend groups [dict create name clk_${side}_leaf_$row kind leaf driver [driver_name $net] registers $list]
      lappend leaf_nets [$net getName]
    }
    puts "trunk: row $row at tap y [format %.2f $tap_y]: [dict size [dict filter $members key $row,*]] groups of sinks"
  }

  # Give every other clock a root at its port and a leaf root among its sinks;
  # the balance after the tree delays it to the core clock's arrival
  set aligned {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq $core_clock} {
      continue
    }
    set net [port_net $name]
    set list [sinks $net]
    if {![llength $list]} {
      error "trunk: $name reaches no sink"
    }
    set port [lindex [$net getBTerms] 0]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set from [list [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [um [$port_box yMax]]]
    set xs [lmap iterm $list {lindex [centre [$iterm getInst]] 0}]
    set ys [lmap iterm $list {lindex [centre [$iterm getInst]] 1}]
    set to [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    set registers [registers_behind $list]
    set near [near_registers $xs $ys $groups]
    foreach iterm $list {
      $iterm disconnect
    }
    set root [buffer $trunk_cell ${name}_root {*}$from $net]

    # Copy the core clock's way to the south tap: up the column to the
    # trunk's root and back down, so that both delays follow each other
    # across corners
    set replica_x [expr {$column_x + $replica_offset}]
    set top [line $root $from [list $replica_x $root_y] ${name}_up]
    set bottom [line $top [list $replica_x $root_y] [list $replica_x [lindex $taps 0 1]] ${name}_down]
    set leaf [line $bottom [list $replica_x [lindex $taps 0 1]] $to ${name}_leaf]
    move_loads $list $leaf
    lappend leaf_nets [$leaf getName] {*}[gated_nets $list]
    lappend aligned [dict create name ${name}_root kind aligned driver ${name}_root registers $registers near $near]
  }

  # Legalize the new buffers before the tree builder places its own, and keep
  # the later steps from sizing or removing them
  detailed_placement
  variable created
  foreach name [array names created] {
    set_dont_touch [get_cells $name]
  }

  # Hand the leaf nets and the nets behind the clock gates to the tree builder as its only nets
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $leaf_nets]
  puts "trunk: [llength $groups] groups on $core_clock, [llength $leaf_nets] nets for the tree builder"
}

# Name the third of the row that a point lies in
proc trunk::third {x middle reach} {
  if {$x < $middle - $reach / 3.0} {
    return west
  }
  if {$x > $middle + $reach / 3.0} {
    return east
  }
  return middle
}

# Core clock registers that lie within the bounding box of another clock's sinks
proc trunk::near_registers {xs ys groups} {
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set found {}
  foreach group $groups {
    if {![dict exists $group registers]} {
      continue
    }
    foreach iterm [dict get $group registers] {
      lassign [centre [$iterm getInst]] x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend found $iterm
      }
    }
  }
  if {![llength $found]} {
    error "trunk: no core clock register lies among the sinks of another clock"
  }
  return $found
}

# Delay each group of the core clock to the latest one, then the other
# clocks to the core clock's registers beside their own
proc trunk::balance {} {
  variable groups
  variable aligned
  variable created
  foreach name [array names created] {
    unset_dont_touch [get_cells $name]
  }
  retime
  set scenes [clocks::scenes]

  # Aim every group at the latest group of each scene
  set target {}
  foreach scene $scenes {
    dict set target $scene [tcl::mathfunc::max {*}[lmap group $groups {group_arrival $group $scene}]]
  }
  set groups [trim $groups [lrepeat [llength $groups] $target]]

  # Aim the other clocks at the mean of the core clock registers beside them
  set targets {}
  foreach group $aligned {
    set goal {}
    foreach scene $scenes {
      dict set goal $scene [mean_arrival [dict get $group near] $scene]
    }
    lappend targets $goal
  }
  set aligned [trim $aligned $targets]

  detailed_placement
  foreach name [array names created] {
    set_dont_touch [get_cells $name]
  }
  report_groups
}

# Add delay buffers to each group while the group is early at the first
# scene and the last buffer's delay, as measured, brings it nearer its target
# at the scene where it is furthest off
proc trunk::trim {list targets} {
  variable trim_limit
  set scenes [clocks::scenes]
  set first [lindex $scenes 0]
  set state {}
  foreach group $list goal $targets {
    dict set group target $goal
    dict set group added 0
    dict set group step {}
    dict set group done 0
    dict set group arrival [dict map {scene value} $goal {group_arrival $group $scene}]
    lappend state $group
  }
  for {set round 0} {$round < $trim_limit} {incr round} {
    set changed 0
    set next {}
    foreach group $state {
      if {![dict get $group done]} {
        set early [expr {[dict get $group target $first] > [dict get $group arrival $first]}]
        set better 1
        if {[dict size [dict get $group step]]} {
          set now 0.0
          set after 0.0
          foreach scene $scenes {
            set miss [expr {[dict get $group target $scene] - [dict get $group arrival $scene]}]
            set now [expr {max($now, abs($miss))}]
            set after [expr {max($after, abs($miss - [dict get $group step $scene]))}]
          }
          set better [expr {$after < $now}]
        }
        if {$early && $better} {
          insert_delay [dict get $group driver] [dict get $group name]_trim_[dict get $group added]
          dict incr group added
          set changed 1
        } else {
          dict set group done 1
        }
      }
      lappend next $group
    }
    set state $next
    if {!$changed} {
      break
    }

    # Time the new buffers and keep each group's last step
    retime
    set next {}
    foreach group $state {
      if {![dict get $group done]} {
        foreach scene $scenes {
          set arrival [group_arrival $group $scene]
          dict set group step $scene [expr {$arrival - [dict get $group arrival $scene]}]
          dict set group arrival $scene $arrival
        }
      }
      lappend next $group
    }
    set state $next
  }
  return $state
}

# Print each group's arrival against its target
proc trunk::report_groups {} {
  variable groups
  variable aligned
  set scenes [clocks::scenes]
  foreach group [concat $groups $aligned] {
    set line [format "trunk: %-20s %-9s %2d buffers" [dict get $group name] [dict get $group kind] [dict get $group added]]
    foreach scene $scenes {
      append line [format "  %s %7.1f (target %7.1f)" $scene [group_arrival $group $scene 1] [dict get $group target $scene]]
    }
    puts $line
  }
}

if {[env_var_exists_and_non_empty TRUNK_ESTIMATE_RATIO]} {
  set trunk::estimate_ratio $::env(TRUNK_ESTIMATE_RATIO)
}
trunk::build
