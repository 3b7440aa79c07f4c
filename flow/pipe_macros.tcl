# Macro placement of rce_pipe

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Number that follows a word in a hierarchical name (u_way3, g_way[3], g_bank_2_)
proc index_after {word name} {
  if {[regexp "${word}\\D{0,3}(\\d+)" $name -> index]} {
    return $index
  }
  return -1
}

proc place_at {inst x y orientation} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] left bottom
  set placed_x [expr {double($left) / $dbu}]
  set placed_y [expr {double($bottom) / $dbu}]
  if {abs($placed_x - $x) > 0.0005 || abs($placed_y - $y) > 0.0005} {
    error "macros: $name went to $placed_x $placed_y, not $x $y"
  }
  $inst setPlacementStatus FIRM
}

# Sort the rule macros into ways and rows
set rule_macros [macros_of fakeram7_64x256]
set expected [expr {2 * $::outline::ways}]
if {[llength $rule_macros] != $expected} {
  error "macros: found [llength $rule_macros] fakeram7_64x256, expected $expected"
}
lassign [outline::rule_rows] b_row a_row
foreach inst $rule_macros {
  set name [$inst getName]
  set way [index_after way $name]
  if {$way < 0 || $way >= $::outline::ways} {
    error "macros: no way index in $name"
  }
  if {![regexp {ram_([ab])([^a-z0-9]|$)} $name -> half]} {
    error "macros: $name is neither ram_a nor ram_b"
  }
  set row [expr {$half eq "a" ? $a_row : $b_row}]
  if {[info exists placed($way,$half)]} {
    error "macros: two macros for way $way half $half"
  }
  set placed($way,$half) $name

  # Keep R0: the pins then face west onto the compare channel
  place_at $inst [outline::rule_column_x $way] $row R0
}
puts "macros: $expected rule macros in $::outline::ways way columns, rows at $b_row and $a_row um, band [outline::band] um"

# Sort the flow macros into banks: bank b in row b from the south, its low
# half in the west column and its high half in the east one
set flow_macros [macros_of fakeregfile_128x64]
set expected [expr {2 * $::outline::flow_banks}]
if {[llength $flow_macros] != $expected} {
  error "macros: found [llength $flow_macros] fakeregfile_128x64, expected $expected"
}
if {$::outline::flow_stack != $::outline::flow_banks || $::outline::flow_columns != 2} {
  error "macros: the flow bank's stack of $::outline::flow_stack in $::outline::flow_columns columns does not hold $::outline::flow_banks banks"
}
set flow_rows [outline::flow_rows]
foreach inst $flow_macros {
  set name [$inst getName]
  set bank [index_after bank $name]
  if {$bank < 0 || $bank >= $::outline::flow_banks} {
    error "macros: no bank index in $name"
  }
  if {![regexp {(^|[^a-z])(low|high)([^a-z]|$)} $name -> before half]} {
    error "macros: $name is neither the low nor the high half of its bank"
  }
  if {[info exists placed($bank,$half)]} {
    error "macros: two macros for bank $bank half $half"
  }
  set placed($bank,$half) $name
  set column [expr {$half eq "low" ? 0 : 1}]
  place_at $inst [outline::flow_column_x $column] [lindex $flow_rows $bank] R0
}
puts "macros: $expected flow macros in $::outline::flow_columns columns of $::outline::flow_stack, rows at $flow_rows um"

# Give every macro its halo; the row cut keeps the same margin. The names
# differ from the stock step's, which shares this scope and reads its own halo.
set dbu [$block getDbUnitsPerMicron]
lassign $::outline::halo macro_halo_x macro_halo_y
set macro_halo_x [expr {round($macro_halo_x * $dbu)}]
set macro_halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst [concat $rule_macros $flow_macros] {
  odb::dbBox_create $inst $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y
}
