# Flat timing across the hierarchy

set top $::env(FLAT_TOP)
set out_dir $::env(FLAT_OUT)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_TOP_SPEF)
set modes $::env(FLAT_MODES)
set block [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
set block_spef [expr {$block ne "" ? $::env(FLAT_BLOCK_SPEF) : ""}]
set instances [expr {$block ne "" ? $::env(FLAT_INSTANCES) : {}}]
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
file mkdir $out_dir

set passed 0
set failed 0
proc judge {ok name detail} {
  incr ::[expr {$ok ? "passed" : "failed"}]
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

proc finish {} {
  puts "flat_timing: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

# Find the kit's Liberty, one file for each group, threshold and corner
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set corners {slow SS fast FF}
set libs {}
set missing {}
foreach {corner tag} $corners {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
      if {[llength $found] != 1} {
        lappend missing "$group $vt $tag ([llength $found] files)"
      }
      dict lappend libs $corner {*}$found
    }
  }
  foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    dict lappend libs $corner [file join $lib_dir $macro.lib]
  }
}

# Check every input before reading any
foreach file [concat {*}[dict values $libs] $netlists [dict values $modes]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {$top_spef eq ""} {
  lappend missing "SPEF of $top"
} elseif {![file readable $top_spef]} {
  lappend missing $top_spef
}
if {$block ne "" && ![file readable $block_spef]} {
  lappend missing "SPEF of $block ($block_spef)"
}
if {[llength $missing]} {
  judge 0 inputs "missing [join $missing {, }]"
  finish
}
judge 1 inputs "[llength $netlists] netlists, [expr {1 + [llength $instances]}] SPEF reads a corner, [dict size $modes] modes"
if {$estimate} {
  puts "note: the wires of $top are estimated from its placement, so its figures are estimates"
}

define_corners {*}[dict keys $corners]
dict for {corner files} $libs {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
if {[sta::unit_scale time] != 1e-12} {
  judge 0 units "the Liberty sets a time unit of [sta::unit_scale time] s, and the figures are read in ps"
  finish
}
foreach netlist $netlists {
  read_verilog $netlist
}

# Name the level that holds a pin: a partition instance or the top
proc scope_of {name} {
  if {[regexp {^([^/]+)/} $name -> instance] && $instance in $::instances} {
    return $instance
  }
  return $::top
}

# Read each level's parasitics at both corners. ASAP7 has one set of
# extraction rules, so the same SPEF serves the slow and the fast corner.
proc read_parasitics {} {
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $::top_spef
    foreach instance $::instances {
      read_spef -corner $corner -path $instance $::block_spef
    }
  }
}

# Count driver pins by level, and those that still lack parasitics
proc check_annotation {mode} {
  set drivers {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[$pin is_hierarchical]} {
      continue
    }
    dict incr drivers [scope_of [get_full_name $pin]]
  }
  dict incr drivers $::top [llength [all_inputs]]

  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set lacking {}
  set idle {}
  set listed 0
  set total -1
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found (\d+) partially} $name]} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers} $name -> total]} {
      continue
    }
    set port 0
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set port 1
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      judge 0 "$mode annotation" "cannot read the line '$name'"
      return
    }
    incr listed
    set scope [scope_of $name]

    # Leave out nets without a load and nets held by a tie cell: neither switches
    set net [get_nets -quiet -of_objects $object]
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    set tie [expr {!$port && [string match TIE* [get_property [$object instance] ref_name]]}]
    if {$loads == 0 || $tie} {
      dict incr idle $scope
    } else {
      dict lappend lacking $scope $name
    }
  }
  if {$total != $listed} {
    judge 0 "$mode annotation" "report_parasitic_annotation gave $total drivers and listed $listed"
    return
  }

  set handle [open [file join $::out_dir ${mode}_unannotated.txt] w]
  puts $handle $text
  close $handle
  foreach scope [concat [list $::top] $::instances] {
    set count [expr {[dict exists $drivers $scope] ? [dict get $drivers $scope] : 0}]
    set skip [expr {[dict exists $idle $scope] ? [dict get $idle $scope] : 0}]
    set names [expr {[dict exists $lacking $scope] ? [dict get $lacking $scope] : {}}]
    set needed [expr {$count - $skip}]
    set share [expr {$needed > 0 ? 100.0 * ($needed - [llength $names]) / $needed : 0.0}]
    set detail [format "%.2f%% of %d switching drivers annotated (%d idle or tied left out)" $share $needed $skip]
    if {[llength $names]} {
      append detail ", missing such as [lindex $names 0]"
    }
    judge [expr {$needed > 0 && [llength $names] == 0}] "$mode annotation $scope" $detail
  }
}

# Check that each partition is linked to its own netlist, not left a box
proc check_instances {} {
  set before $::failed
  set sizes {}
  foreach instance $::instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
      judge 0 "link $instance" "no such instance in $::top"
      continue
    }
    set leaves [llength [get_cells -quiet $instance/*]]
    set ok [expr {[get_property $cell is_hierarchical] && [get_property $cell ref_name] eq $::block && $leaves > 0}]
    judge $ok "link $instance" "[get_property $cell ref_name], $leaves cells"
    lappend sizes $leaves
  }
  set others {}
  foreach cell [get_cells -quiet -filter "ref_name == $::block" *] {
    if {[get_full_name $cell] ni $::instances} {
      lappend others [get_full_name $cell]
    }
  }
  judge [expr {[llength [lsort -unique $sizes]] == 1 && ![llength $others]}] "link $::block copies" \
    "[llength $sizes] copies of [lindex $sizes 0] cells, [llength $others] others"
  return [expr {$::failed == $before}]
}

# Count unconstrained endpoints, by level and pin
proc check_constrained {mode} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set handle [open [file join $::out_dir ${mode}_unconstrained.txt] w]
  puts $handle $text
  close $handle
  set count 0
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      continue
    }

    # Skip the timer's own messages, such as the count of nets without parasitics
    if {[regexp {^\[(?:WARNING|INFO) [A-Z]+-\d+\] } $line]} {
      continue
    }
    if {[regexp {\s} $line]} {
      judge 0 "$mode constrained" "cannot read the line '$line'"
      return
    }
    dict incr pins "[lindex [split $line /] end] in [scope_of $line]"
  }
  set listed [tcl::mathop::+ 0 {*}[dict values $pins]]
  if {$listed != $count} {
    judge 0 "$mode constrained" "check_setup gave $count endpoints and listed $listed"
    return
  }
  set detail "$count unconstrained endpoints"
  if {$count} {
    append detail ": [join [lmap {pin number} $pins {string cat "$number $pin"}] {, }]"
  }
  judge [expr {$count == 0}] "$mode constrained" $detail
}

# Time each mode on a fresh link of the design
foreach {mode sdc} $modes {
  puts "flat_timing: $mode: linking $top"
  if {![link_design -no_black_boxes $top]} {
    judge 0 "$mode link" "a cell of $top is in no Liberty file"
    finish
  }
  if {$mode eq [lindex $modes 0] && [llength $instances] && ![check_instances]} {
    finish
  }

  # Read the wires before the constraints: the port budgets count from the
  # mean clock arrival, which needs them. Read them again after the SDC's loads.
  puts "flat_timing: $mode: reading parasitics"
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_parasitics

  puts "flat_timing: $mode: checking"
  check_annotation $mode
  check_constrained $mode

  # Judge setup and hold at both corners
  set summary [open [file join $out_dir ${mode}_summary.txt] w]
  foreach corner [dict keys $corners] {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
      set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.001]
      set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set endpoint [expr {$worst eq "" ? "none" : [get_full_name [get_property $worst endpoint]]}]
      set line [format "%-6s %-5s %-5s wns_ps %8.1f tns_ps %10.1f failing %6d worst %s" \
        $mode $corner $check $wns $tns [llength $ends] $endpoint]
      puts $summary $line
      judge [expr {$wns >= 0.0}] "$mode $corner $check" \
        [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst at %s" $wns $tns [llength $ends] $endpoint]
    }
  }
  close $summary

  # Keep the worst paths of each corner
  set paths [file join $out_dir ${mode}_paths.txt]
  set handle [open $paths w]
  puts $handle "$top, mode $mode[expr {$estimate ? ", top wires estimated from placement" : ""}]"
  close $handle
  foreach corner [dict keys $corners] {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $paths
      report_checks -path_delay $side -scenes $corner -group_path_count 200 -endpoint_path_count 1 \
        -format end >> $paths
    }
  }
  puts "flat_timing: $mode: paths in $paths"
}

finish
