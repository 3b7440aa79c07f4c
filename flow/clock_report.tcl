# Clock tree report

namespace eval clocks {
  variable insertion_cache

  # Limits where a level gives none, ps: skew within a tenth of the period,
  # port registers within the 30 ps that sign-off allows at ASAP7, and
  # partitions and clocks of one family within 20 ps of each other
  variable default_limits {-max_skew 70 -max_port 30 -max_block 20 -max_between 20}
}

# Give the mean of the early and late rising arrival at a pin, ps
proc clocks::arrival {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clocks: no rising clock arrival at [get_full_name $pin] ($scene)"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clocks::scenes {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

proc clocks::interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Find the cell's group in the Liberty files of a scene, empty if none holds it
proc clocks::liberty_cell {master scene} {
  set variable [string toupper $scene]_LIB_FILES
  if {![info exists ::env($variable)]} {
    error "clocks: no $variable for scene $scene"
  }
  foreach file $::env($variable) {
    if {[string match *.gz $file]} {
      continue
    }
    set handle [open $file]
    set content [read $handle]
    close $handle
    foreach form [list "cell (\"$master\")" "cell(\"$master\")" "cell ($master)" "cell($master)"] {
      set start [string first $form $content]
      if {$start >= 0} {
        return [list [string range $content $start end] $content]
      }
    }
  }
  return {}
}

# Read the clock tree paths of a block's clock pin from its Liberty view: a
# list of the shortest and the longest rising path tables, empty where the
# view has none (a memory macro)
proc clocks::tree_tables {master pin scene} {
  variable insertion_cache
  set key $master,$pin,$scene
  if {[info exists insertion_cache($key)]} {
    return $insertion_cache($key)
  }
  set found [liberty_cell $master $scene]
  if {![llength $found]} {
    error "clocks: no Liberty view of $master at scene $scene"
  }
  lassign $found text content
  set pattern [string map [list NAME $pin] {pin\s*\(\s*"?NAME"?\s*\)}]
  if {![regexp -indices $pattern $text at]} {
    error "clocks: no pin $pin in the view of $master"
  }
  set text [string range $text [lindex $at 0] end]
  set next [regexp -inline -indices {\n\s*pin\s*\(} [string range $text 1 end]]
  if {[llength $next]} {
    set text [string range $text 0 [lindex $next 0 0]]
  }
  set tables {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type\s*:\s*"?TYPE"?\s*;}]
    if {![regexp -indices $pattern $text at]} {
      continue
    }
    if {[set rise [string first cell_rise $text [lindex $at 1]]] < 0
        || [set end [string first values $text $rise]] < 0
        || ![regexp {^cell_rise\s*\(\s*(\w+)\s*\)} [string range $text $rise end] -> template]
        || ![regexp {^values\s*\(\s*"([^"]*)"} [string range $text $end end] -> values]} {
      error "clocks: no rising table for $type in the view of $master/$pin"
    }
    if {![regexp {index_1\s*\(\s*"([^"]*)"} [string range $text $rise $end] -> index]} {
      set pattern [string map [list NAME $template] {lu_table_template\s*\(\s*NAME\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"}]
      if {![regexp $pattern $content -> index]} {
        error "clocks: no index for template $template of $master"
      }
    }
    lappend tables [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  }
  if {[llength $tables] == 1} {
    error "clocks: $master/$pin has only one of the two clock tree paths"
  }
  set insertion_cache($key) $tables
  return $tables
}

# Insertion delay of a block behind its clock pin: the mean of its shortest
# and longest clock tree path at the pin's slew, 0 where it has none
proc clocks::insertion {master pin scene slew} {
  set tables [tree_tables $master $pin $scene]
  if {![llength $tables]} {
    return 0.0
  }
  set total 0.0
  foreach table $tables {
    set total [expr {$total + [interpolate {*}$table $slew]}]
  }
  return [expr {$total / 2.0}]
}

proc clocks::has_tree {master pin scene} {
  return [expr {[llength [tree_tables $master $pin $scene]] > 0}]
}

# Arrival of a block's registers: its pin plus the insertion behind it
proc clocks::block_arrival {pin scene} {
  set inst [[ord::get_db_block] findInst [get_name [$pin instance]]]
  set master [[$inst getMaster] getName]
  set name [get_name [$pin port]]
  return [expr {[arrival $pin $scene] + [insertion $master $name $scene [get_property $pin slew_max]]}]
}

proc clocks::odb_inst {pin} {
  return [[ord::get_db_block] findInst [get_name [$pin instance]]]
}

# A cell drives a clock in turn when a load of one of its outputs is a clock pin
proc clocks::drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

proc clocks::stats {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $high $mean]
}

# Register clock pins next to the ports: reached from an input or feeding an
# output with nothing clocked between
proc clocks::port_registers {} {
  set found {}
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set scene [lindex [scenes] 0]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }

    # Skip inputs that carry no timed data, such as a held scan enable
    sta::with_output_to_variable text {report_arrival -scene $scene $port}
    if {![regexp {\(\S+ [\^v]\) r [-0-9.]} $text]} {
      continue
    }
    # The kit's scan flops take scan_en and scan_in on SE and SI, which carry
    # no data in the functional mode
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[$pin is_top_level_port] || [get_name [$pin port]] in {SE SI}} {
        continue
      }
      set inst [$pin instance]
      foreach clock_pin [get_pins -of_objects $inst -filter "is_clock"] {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        dict set found [get_full_name $pin] 1
      }
    }
  }
  return $found
}

# Measure every clock at every scene and hold it to the limits. Options, in ps:
#   -max_skew       spread of arrival over a clock's registers and blocks
#   -max_port       largest distance of a port register from the mean
#   -max_block      largest distance of the blocks' mean from the registers' mean
#   -max_between    largest distance between the register means of two clocks
#   -file           where the report goes besides the log
# Return PASS or FAIL; stop with an error where something cannot be measured.
proc clocks::report {args} {
  array set limit {-max_skew {} -max_port {} -max_block {} -max_between {} -file {}}
  foreach {name value} $args {
    if {![info exists limit($name)]} {
      error "clocks: unknown option $name"
    }
    set limit($name) $value
  }
  foreach name {-max_skew -max_port -max_block -max_between} {
    if {$limit($name) eq "" || ![string is double $limit($name)]} {
      error "clocks: give $name as a number of ps"
    }
  }

  set_propagated_clock [all_clocks]
  set ports [port_registers]
  set means {}
  set lines {}
  set failed {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [lindex [get_property $clock sources] 0]

    # Split the clock's sinks into registers and blocks, leaving out clock gates
    set registers {}
    set blocks {}
    set straight 0
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
      set inst [odb_inst $pin]
      if {[[$inst getMaster] isBlock]} {
        lappend blocks $pin
        continue
      }
      if {[drives_clock $inst]} {
        continue
      }
      lappend registers $pin
      set net [[$inst findITerm [get_name [$pin port]]] getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        incr straight
      }
    }
    if {![llength $registers]} {
      error "clocks: $name reaches no register"
    }
    if {$straight} {
      error "clocks: $name drives $straight registers straight from its port: no tree is built"
    }

    # Slew at the register clock pins, over every scene
    set slew [tcl::mathfunc::max {*}[lmap pin $registers {get_property $pin slew_max}]]
    lappend lines [format "%-8s       clock pin slew max %5.1f" $name $slew]

    foreach scene [scenes] {
      set times {}
      set port_times {}
      foreach pin $registers {
        set time [arrival $pin $scene]
        dict set times [get_full_name $pin] $time
        if {[dict exists $ports [get_full_name $pin]]} {
          dict set port_times [get_full_name $pin] $time
        }
      }
      lassign [stats [dict values $times]] count low high mean
      dict set means $scene $name $mean
      lappend lines [format "%-8s %-5s registers     %5d  min %7.1f  max %7.1f  mean %7.1f" $name $scene $count $low $high $mean]
      set all [dict values $times]

      # Partitions count with the insertion behind their pins, macros at the pin
      if {[llength $blocks]} {
        set pins {}
        set inner {}
        set macros {}
        foreach pin $blocks {
          set master [[[odb_inst $pin] getMaster] getName]
          if {[has_tree $master [get_name [$pin port]] $scene]} {
            lappend pins [arrival $pin $scene]
            lappend inner [block_arrival $pin $scene]
          } else {
            lappend all [arrival $pin $scene]
            lappend macros [arrival $pin $scene]
          }
        }
        if {[llength $macros]} {
          lassign [stats $macros] count macro_low macro_high macro_mean
          lappend lines [format "%-8s %-5s macro pins    %5d  min %7.1f  max %7.1f  mean %7.1f" $name $scene $count $macro_low $macro_high $macro_mean]
        }
        if {[llength $inner]} {
          lassign [stats $pins] count pin_low pin_high pin_mean
          lappend lines [format "%-8s %-5s block pins    %5d  min %7.1f  max %7.1f  mean %7.1f" $name $scene $count $pin_low $pin_high $pin_mean]
          lassign [stats $inner] count block_low block_high block_mean
          lappend lines [format "%-8s %-5s block inside  %5d  min %7.1f  max %7.1f  mean %7.1f  (pin and insertion)" $name $scene $count $block_low $block_high $block_mean]
          lappend all {*}$inner
          set offset [expr {$block_mean - $mean}]
          set verdict [expr {abs($offset) <= $limit(-max_block) ? "PASS" : "FAIL"}]
          lappend lines [format "%-8s %-5s block offset  %7.1f  limit %5.1f  %s" $name $scene $offset $limit(-max_block) $verdict]
          if {$verdict eq "FAIL"} {
            lappend failed "$name $scene block offset"
          }
        }
      }

      # Skew over registers and blocks
      lassign [stats $all] count low high
      set skew [expr {$high - $low}]
      set verdict [expr {$skew <= $limit(-max_skew) ? "PASS" : "FAIL"}]
      lappend lines [format "%-8s %-5s skew          %7.1f  limit %5.1f  %s" $name $scene $skew $limit(-max_skew) $verdict]
      if {$verdict eq "FAIL"} {
        lappend failed "$name $scene skew"
      }

      # Port registers against the mean of all registers, as the port budgets count
      if {[dict size $port_times]} {
        lassign [stats [dict values $port_times]] count low high
        set worst 0.0
        set worst_pin ""
        dict for {pin time} $port_times {
          if {abs($time - $mean) > abs($worst)} {
            set worst [expr {$time - $mean}]
            set worst_pin $pin
          }
        }
        set verdict [expr {abs($worst) <= $limit(-max_port) ? "PASS" : "FAIL"}]
        lappend lines [format "%-8s %-5s port spread   %5d  min %7.1f  max %7.1f  from mean %+6.1f  limit %5.1f  %s  (%s)" \
          $name $scene $count [expr {$low - $mean}] [expr {$high - $mean}] $worst $limit(-max_port) $verdict $worst_pin]
        if {$verdict eq "FAIL"} {
          lappend failed "$name $scene port spread"
        }
      } else {
        lappend lines [format "%-8s %-5s port spread   none" $name $scene]
      }
    }
  }
  if {![dict size $ports]} {
    error "clocks: no register next to a port"
  }

  # Clocks of one family must reach their registers together
  dict for {scene list} $means {
    set names [dict keys $list]
    foreach first $names {
      foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
        set between [expr {[dict get $list $second] - [dict get $list $first]}]
        set verdict [expr {abs($between) <= $limit(-max_between) ? "PASS" : "FAIL"}]
        lappend lines [format "%-8s %-5s after %-8s %+6.1f  limit %5.1f  %s" $second $scene $first $between $limit(-max_between) $verdict]
        if {$verdict eq "FAIL"} {
          lappend failed "$second $scene after $first"
        }
      }
    }
  }

  set result [expr {[llength $failed] ? "FAIL" : "PASS"}]
  lappend lines "clock report: $result[expr {[llength $failed] ? " ([join $failed {, }])" : ""}]"
  foreach line $lines {
    puts $line
  }
  if {$limit(-file) ne ""} {
    set handle [open $limit(-file) w]
    puts $handle "# late and early arrival averaged, ps, derates included"
    puts $handle [join $lines "\n"]
    close $handle
    puts "clock report: $limit(-file)"
  }
  return $result
}

# Run on its own as a flow script: CLOCK_REPORT_STAGE names the stage and
# CLOCK_LIMITS, where set, the options; exit 1 on FAIL or on anything unmeasured
if {[info exists ::env(CLOCK_REPORT_STAGE)] && [info exists ::env(SCRIPTS_DIR)] && [info commands load_design] eq ""} {
  source $::env(SCRIPTS_DIR)/load.tcl
  set stage $::env(CLOCK_REPORT_STAGE)
  if {[catch {
    load_design $stage.odb $stage.sdc
    set_propagated_clock [all_clocks]
    if {[string match 5_1* $stage]} {
      estimate_parasitics -global_routing
    } elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      set spef [file join $::env(RESULTS_DIR) ${stage}_clocks.spef]
      write_spef $spef
      foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
      }
    } else {
      estimate_parasitics -placement
    }
    set limits $clocks::default_limits
    if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
      set limits $::env(CLOCK_LIMITS)
    }
    set result [clocks::report {*}$limits -file [file join $::env(REPORTS_DIR) ${stage}_clocks.txt]]
  } message]} {
    puts "clock report: FAIL ($message)"
    exit 1
  }
  if {$result ne "PASS"} {
    exit 1
  }
}
