# Outline of both levels

namespace eval outline {
  # kit grids, um
  variable site 0.054
  variable row 0.27
  variable track 0.048
  variable macro_grid 2.16
  variable block_grid_x 0.432

  # Standard-cell area of the synthesized rce_pipe by the cells' LEF sizes,
  # macros left out, um2. Set it again from each new synthesis of the RTL;
  # the floorplan check compares it with the netlist.
  variable pipe_cell_area 3765.7

  # macros of one pipe
  variable rule_macro {33.25 46.8}
  variable flow_macro {8.36 33.6}

  variable utilization {base 0.56 narrow 0.58}

  # partition columns: seven way columns from the west edge, then the flow
  # bank's two columns, then a margin for the east pins' wires
  # The way pitch is a whole number of eight sites, so that every rule macro
  # keeps the pin phase of the first; the compare channel west of each rule
  # macro takes the rest of the pitch.
  variable way_pitch 42.336
  # The flow macros' pins are 24 nm wide at the west edge, and the router
  # reaches them cleanly only where an M3 and an M5 track both run through
  # them. Every column therefore starts on a site that is odd and 5 or 7 in
  # eight, the pitch is a whole number of block grids, 33, and the gap after
  # the last way column keeps each column's pins 0.9 um or more from the M5
  # strap pairs. Columns off that phase left the router 650 to 900 faults at
  # their pins.
  variable flow_gap 8.154
  variable flow_pitch 14.256
  # The flow bank stands in two columns of four macros, the low halves in the
  # west column and the high halves in the east one, bank 0 south: each
  # bank's two halves share one height, and the stack spans the partition's
  # height beside the way select instead of taking four columns of width.
  variable flow_columns 2
  variable flow_stack 4
  variable east_margin 8.424
  variable halo {1.08 0.54}
  variable top_clearance 0.54
  variable min_band 24.0

  # top frame
  variable margin 2.16
  variable control_strip 36.0
  variable west_column 12.096
  variable east_column 10.08
  variable pipes 8
  variable min_channel {base 8.0 narrow 7.0}
  variable max_channel 10.0
  variable narrow_share 0.96
}

# Take the way and bank counts from the package, the one source of both
proc outline::package_value {name} {
  set package [file join [file dirname [info script]] .. rtl rce_pkg.sv]
  set handle [open $package]
  set text [read $handle]
  close $handle
  if {![regexp "parameter\\s+int\\s+$name\\s*=\\s*(\\d+)" $text -> value]} {
    error "outline: no $name in $package"
  }
  return $value
}
set outline::ways [outline::package_value WAYS]
set outline::flow_banks [outline::package_value FLOW_BANKS]

proc outline::snap_up {value grid} {
  return [format %.4f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

proc outline::snap_down {value grid} {
  return [format %.4f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

set outline::compare_channel [outline::snap_down [expr {$outline::way_pitch - [lindex $outline::rule_macro 0]}] $outline::site]

set outline::pipe_width [outline::snap_up [expr {$outline::ways * $outline::way_pitch + $outline::flow_gap \
  + ($outline::flow_columns - 1) * $outline::flow_pitch + [lindex $outline::flow_macro 0] + $outline::east_margin}] $outline::block_grid_x]

proc outline::macro_area {} {
  variable rule_macro
  variable flow_macro
  variable ways
  variable flow_banks
  lassign $rule_macro rule_w rule_h
  lassign $flow_macro flow_w flow_h
  return [expr {2 * $ways * $rule_w * $rule_h + 2 * $flow_banks * $flow_w * $flow_h}]
}

# Height of the partition core that gives the outline its starting utilization
proc outline::pipe_height_at {name} {
  variable pipe_cell_area
  variable pipe_width
  variable row
  variable utilization
  set area [expr {$pipe_cell_area + [macro_area]}]
  return [snap_up [expr {$area / ([dict get $utilization $name] * $pipe_width)}] $row]
}

# Partition rows stacked at the top: block origins stay on the M4 and M5 tracks
proc outline::pipe_pitch {height name} {
  variable min_channel
  variable track
  return [snap_up [expr {$height + [dict get $min_channel $name]}] $track]
}

# The top's rows start at the margin, so the stack is rounded up to whole rows
proc outline::top_height_for {height name} {
  variable margin
  variable control_strip
  variable pipes
  variable row
  set pitch [pipe_pitch $height $name]
  set stack [expr {$control_strip + ($pipes - 1) * $pitch + $height}]
  return [expr {$margin + [snap_up $stack $row] + $margin}]
}

# The narrow top gives up the north share of the base height; its partitions
# take whatever rows fit below that line. Where that leaves the band between
# the macro rows too low, both outlines grow together.
proc outline::pipe_height {name} {
  variable row
  variable narrow_share
  variable track
  variable rule_macro
  variable top_clearance
  variable min_band
  set base [pipe_height_at base]
  set least [expr {max(2 * [lindex $rule_macro 1] + $min_band, [flow_stack_height]) + $top_clearance}]
  while 1 {
    set limit [snap_down [expr {$narrow_share * [snap_up [top_height_for $base base] $track]}] $track]
    set narrow [pipe_height_at narrow]
    while {[top_height_for $narrow narrow] > $limit} {
      set narrow [format %.4f [expr {$narrow - $row}]]
    }
    if {$narrow >= $least} {
      break
    }
    if {[pipe_height_at narrow] < $least} {
      error "outline: the narrow core at its utilization is [pipe_height_at narrow] um tall, under the $least um that the macro rows need"
    }
    set base [format %.4f [expr {$base + $row}]]
  }
  return [expr {$name eq "base" ? $base : $narrow}]
}

proc outline::top_height {name} {
  variable narrow_share
  variable track
  set base [snap_up [top_height_for [pipe_height base] base] $track]
  if {$name eq "base"} {
    return $base
  }
  return [snap_down [expr {$narrow_share * $base}] $track]
}

proc outline::top_width {} {
  variable margin
  variable west_column
  variable pipe_width
  variable east_column
  return [expr {$margin + $west_column + $pipe_width + $east_column + $margin}]
}

proc outline::channel {name} {
  set height [pipe_height $name]
  return [format %.4f [expr {[pipe_pitch $height $name] - $height}]]
}

# Lower left corner of partition u_pipe<index> in the top
proc outline::pipe_origin {name index} {
  variable margin
  variable west_column
  variable control_strip
  set height [pipe_height $name]
  set x [expr {$margin + $west_column}]
  set y [expr {$margin + $control_strip + $index * [pipe_pitch $height $name]}]
  return [list [format %.4f $x] [format %.4f $y]]
}

# Span of the top's west and east edges that partition <index> covers in both outlines
proc outline::common_span {index} {
  set low 0.0
  set high 1e9
  foreach name {base narrow} {
    set y [lindex [pipe_origin $name $index] 1]
    set low [expr {max($low, $y)}]
    set high [expr {min($high, $y + [pipe_height $name])}]
  }
  return [list $low $high]
}

# Macro rows are placed for the narrow core in both outlines
proc outline::rule_rows {} {
  variable rule_macro
  variable macro_grid
  variable top_clearance
  lassign $rule_macro width height
  set b_row 0.0
  set a_row [snap_down [expr {[pipe_height narrow] - $top_clearance - $height}] $macro_grid]
  return [list $b_row $a_row]
}

proc outline::band {} {
  variable rule_macro
  lassign [rule_rows] b_row a_row
  return [format %.4f [expr {$a_row - $b_row - [lindex $rule_macro 1]}]]
}

proc outline::rule_column_x {way} {
  variable way_pitch
  variable compare_channel
  return [format %.4f [expr {$way * $way_pitch + $compare_channel}]]
}

# Column of the flow bank's low (0) or high (1) halves
proc outline::flow_column_x {column} {
  variable ways
  variable way_pitch
  variable flow_gap
  variable flow_pitch
  return [format %.4f [expr {$ways * $way_pitch + $flow_gap + $column * $flow_pitch}]]
}

# Pitch of the flow bank's rows, on the macro grid
proc outline::flow_row_pitch {} {
  variable flow_macro
  variable macro_grid
  return [snap_up [lindex $flow_macro 1] $macro_grid]
}

proc outline::flow_stack_height {} {
  variable flow_stack
  variable flow_macro
  return [expr {($flow_stack - 1) * [flow_row_pitch] + [lindex $flow_macro 1]}]
}

# Rows of the banks, bank 0 south, the stack centred on the narrow core
proc outline::flow_rows {} {
  variable flow_stack
  variable macro_grid
  set low [snap_down [expr {([pipe_height narrow] - [flow_stack_height]) / 2.0}] $macro_grid]
  set rows {}
  for {set row 0} {$row < $flow_stack} {incr row} {
    lappend rows [format %.4f [expr {$low + $row * [flow_row_pitch]}]]
  }
  return $rows
}

# Region of the middle reset stage: the west column, 10 um tall, half way up the top
proc outline::reset_middle_box {name} {
  variable margin
  variable west_column
  set middle [expr {[top_height $name] / 2.0}]
  return [list $margin [format %.4f [expr {$middle - 5.0}]] [format %.4f [expr {$margin + $west_column}]] [format %.4f [expr {$middle + 5.0}]]]
}

proc outline::utilization_of {name} {
  variable pipe_cell_area
  variable pipe_width
  set area [expr {$pipe_cell_area + [macro_area]}]
  return [expr {$area / ($pipe_width * [pipe_height $name])}]
}

# Areas in the form the flow takes: {x0 y0 x1 y1}
proc outline::die_area {level name} {
  if {$level eq "rce_pipe"} {
    variable pipe_width
    return [list 0 0 $pipe_width [pipe_height $name]]
  }
  return [list 0 0 [format %.4f [top_width]] [top_height $name]]
}

proc outline::core_area {level name} {
  if {$level eq "rce_pipe"} {
    return [die_area $level $name]
  }
  variable margin
  lassign [die_area $level $name] x0 y0 x1 y1
  return [list $margin $margin [format %.4f [expr {$x1 - $margin}]] [format %.4f [expr {$y1 - $margin}]]]
}

proc outline::setting {name} {
  variable $name
  return [set $name]
}

# Print one figure for make: tclsh outline.tcl die_area rce_pipe base
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl" && [llength $argv] > 0} {
  puts [outline::[lindex $argv 0] {*}[lrange $argv 1 end]]
}
